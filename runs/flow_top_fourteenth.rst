Top: the strip's crowded rows against the slew and hold ECOs
============================================================

This record follows ``runs/flow_top_thirteenth.rst``. Every run below starts from
``flowR2bk``'s routed database (the sign-off layout), in a build folder of its own on
this machine, with the routed tile's views and the parasitics of the threshold-voltage
ECO's extract pass on that database. Thread counts are given with each run; at most two
detailed routes ran at once (47 GB), one of them `make signoff`'s. Probe scripts are
kept with the build folders (``build/s19``), not committed.

The slew and hold misses that ``flowR2bk`` leaves share one place: the strip's rows at
x = 120 to 160 um, which the ECOs' keep-out box covers. Every ECO below was measured at
the detailed route, and each route ended in that box.

What the slew misses need
-------------------------

Probe on ``flowR2bk``'s extracted route (the flow's slow corner): of the 337 pins over
the slew limit, 209 nets' drivers (68 BUFx3, 41 BUFx2, 44 SDFHx1, 27 INVx1 and 29
others, 25 of them inside the box). Each driver swapped for the strongest cell of its
kind and threshold voltage up to x12, with the wires as routed, leaves 31 pins over the
limit (most of them the inputs of the swapped buffers). So drive strength, not the
wires alone, makes the misses. But 186 of the 210 nets reach into the box's x span:
they run along the strip between the tiles' rows and the loop core.

Sizing every driver: ``flowR2bx``
---------------------------------

The slew ECO (``flow/scripts/top_split_eco.tcl``) now also sizes the drivers of the
nets it does not split: for each driver outside the keep-out box, the weakest cell of
its kind and threshold voltage that brings every pin of its net 20 ps under the limit
on the extracted parasitics (``IQC_SIZE_ECO_MARGIN``), or the strongest tried, as long
as the cell's pins keep 10 ps of setup slack or what they had
(``IQC_SIZE_ECO_SETUP``) and its inputs' nets stay under the limit. The legalizer moves
the sized cells alone.

On ``flowR2bk`` (8 threads): 1 net split by 3 buffers, 140 drivers sized (44 short of
300 ps), 357 nets lost their wires; setup +15.2 ps on the estimate. The route (10
passes): 7,842, 1,625, 1,244, 623, 385, 276, 228, 205, 192, 152, leaving 151, all at
x = 130 to 150 um, y = 80 to 100 um, 112 of them within 1.5 um of an M5 strap pair
(64 shorts, 51 end-of-line keep-outs; M2 39, M3 38, M4 36). A round of the violations'
ECO on them read 3,003, 738, 318, 281, 343, 265 in six passes and was stopped.

The M5 straps of a pair (VDD and VSS 0.19 um apart, every 5.4 um) drop a via stack to
the M2 rails at every rail, so each pair is a column of V2 to V4 pads. Beside them the
box's rows are 73 to 82% full, and pins there have few ways out.

Hold: delay cells beyond the box's edges: ``flowR2bh``
-----------------------------------------------------

The hold ECO (``flow/scripts/top_hold_eco.tcl``) left out the 84 endpoints under 8 ps
of hold slack that stand in the box. A trial option put each such endpoint's delay cell
just beyond the nearer of the box's west and east edges, at the endpoint's height, so
that the way out and back adds wire to the delay. First legalized without a guard, 16
of 89 cells landed back in the box; the legalizer now places every ECO cell with a
placement blockage over the box (``iqc_legalize_only`` in
``flow/scripts/top_eco_procs.tcl``), and none did. On the estimate the 89 cells took
the worst hold slack from -34.5 to +1.8 ps with setup +8.2 ps unchanged; 178 nets lost
their wires. The route (8 threads) read 23,092 violations at 70% of its first pass and
was stopped: every one of the 178 nets runs into the box, and each endpoint now has
two. The option was taken out again.

Fewer drivers: ``flowR2bs``
---------------------------

With at most ``IQC_SIZE_ECO_DRIVERS`` (30) drivers, those whose nets have the most pins
over the limit, and a flip-flop given a BUFx2 after its output instead of a larger cell
(so that its clock, scan and data nets keep their wires), on ``flowR2bk`` (4 threads):
1 net split by 3 BUFx4f, 18 BUFx2 after flip-flops, 12 cells sized (10 BUFx2 and BUFx3
to BUFx24, where no smaller cell met the margin), 64 nets lost their wires. The route
(8 threads, 10 passes at most): 2,245, 285, 220, 24, 15, 15, 0. The threshold-voltage
ECO then swapped 1 driver. Fill, final report and GDS followed (``build/s18/after_eco.sh``
by hand, the recipe of ``make top-route``'s last stages).

Whole ``signoff run --record`` of ``flowR2bs`` (8 threads, ``runs/signoff_top.rst``):
SIGNOFF OPEN, 26 groups passing, open ir, slack and electrical, as ``flowR2bk``.

.. list-table::
   :header-rows: 1

   * - item
     - ``flowR2bk``
     - ``flowR2bs``
   * - slew pins over the limit, SS / TT / FF
     - 337 / 66 / 35
     - 260 / 53 / 27
   * - capacitance pins over the limit
     - 1 (place6827/Y, 92.3 fF)
     - 0
   * - setup at SS
     - +8.2 ps
     - +9.6 ps
   * - hold at SS / TT / FF, endpoints
     - -1.5 ps (1) / -23.2 ps (31) / -41.3 ps (77)
     - -4.6 ps (2) / -24.1 ps (33) / -42.0 ps (81)
   * - router violations, LVS, deck
     - 0, pass, pass
     - 0, pass, pass
   * - cell area
     - 3,626.8 um2
     - 3,632.1 um2

The stronger drivers make some data paths faster, so hold lost a few endpoints.
Own checks on ``flowR2bs``, one by one: the top's floorplan check, the chain check and
the scan shift pass; flat timing fails (func setup -71.6 ps over 34 endpoints, hold
-42.0 ps at FF over 81; ``flowR2bk``: -71.1 ps over 45, -41.3 ps over 80).

A second step: ``flowR2bs2``
----------------------------

The same stage again on ``flowR2bs``'s routed database (its extract pass; 4 threads):
no net wide enough to split, 30 more drivers (23 BUFx2 after flip-flops, 7 cells sized),
60 nets lost their wires. The route (6 threads): 877, 100, 84, 13, 13, 0. The
threshold-voltage ECO swapped 1 driver; fill, final report and GDS followed.

.. list-table::
   :header-rows: 1

   * - item
     - ``flowR2bs``
     - ``flowR2bs2``
   * - slew pins over the limit, SS / TT / FF
     - 260 / 53 / 27
     - 182 / 44 / 26
   * - hold at SS / TT / FF, endpoints (in all at FF)
     - -4.6 ps (2) / -24.1 ps (33) / -42.0 ps (81, 1.123 ns)
     - -4.2 ps (3) / -25.0 ps (41) / -42.5 ps (85, 1.306 ns)

Each step took about 78 slew pins away and added a few hold endpoints, since stronger
drivers make the paths into the crowded rows faster. ``make top-route`` now runs the
slew stage twice (``IQC_SPLIT_ECO_STEPS = 2``) before the hold stage; ``flowR2bs2`` took
its two steps after the hold stage, since ``flowR2bk`` had been through it already.

Own checks on ``flowR2bs2``, one by one (``scripts/signoff_all.sh``'s top steps): the
top's floorplan check (SLVT 8.1% of 27,382 cells), the chain check, the scan shift and
``make check-ir`` (VDD 1.75%, VSS 2.28%) pass; flat timing fails with func setup
-74.0 ps over 6 endpoints and hold -42.5 ps at FF over 85 (``flowR2bs``: -71.6 ps over
34, -42.0 ps over 81).

``make signoff`` at f29316b
---------------------------

``make signoff NUM_CORES=6`` ran on a clean clone of f29316b (the ECO stages of that
commit: the violations' ECO, the split ECO without sizing, the hold ECO and the swaps),
beside the runs above. The tile was built to GDS and its views in 19 minutes (detailed
route: 0 violations). The top's synthesis, floorplan, placement, tree and global route
(overflow 0) took 20 minutes, and its detailed route 91 minutes at 6 threads, capped at
15 passes: 16,754, 6,871, 6,150, 1,122, 605, 468, 426, 318, 281, 253, 146, 59, 57, 35,
35, as at 2d15cfb (``runs/flow_top_eleventh.rst``). The first round of the violations'
ECO took the wires of the nets that those 35 name and read 384, 128, 78 and 77 in its
first four passes; the fourth pass ran 80 minutes, most of it on one thread, and the
fifth stood at 40% after 40 more. The run was stopped there, 4 hours 20 minutes after
its start, so that it would not outlast the session: the split and hold stages, the
swaps, GDS, the hand-off views, the whole sign-off and the own checks of ``make
signoff`` did not run. The router's leftovers on this placement are the same 35 as
before, in the same rows, and one round of its ECO does not converge on them the way it
did on ``flowR2``'s 5.

The slew ECO's sizing was written more plainly afterwards (commit 87e3e1a). Run again
on ``flowR2bs``'s routed database and parasitics (``flowR2bv``, the ECO pass alone), it
wrote a database with the same instances, masters and places as the step that made
``flowR2bs2``.
