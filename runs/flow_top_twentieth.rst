Top: the post-route stages again, with the box's hold misses taken
==================================================================

This record follows ``runs/flow_top_nineteenth.rst``. The RTL, the tile and the top's
flow up to the detailed route did not change. The post-route stages changed in four
ways, all in commit edc92de:

* the stages' common loader (``iqc_load_extracted_route``, ``top_eco_procs.tcl``) reads
  the kit's RVT Liberty once the design holds RVT cells, as the swaps in place and the
  final report already did; the last delay-cell stage of ``flowAAe`` had timed the
  swaps' cells without it and read its worst endpoint at +7.0 ps, where sign-off read
  -27.1 ps;
* a delay cell stands at its endpoint's pin, not at the origin of the endpoint's cell.
  For an SRAM the origin is its corner: on ``flowAAe`` an HB1xp67 put at the capture
  RAM's corner drove a 40 um wire to ``wd_in[76]``, 23.09 fF in sign-off against a limit
  of 23.04 fF;
* a delay cell is passed over where the net it would drive takes more than
  ``IQC_HOLD_ECO_LOAD_FRACTION`` (0.85) of its output's capacitance limit in the Liberty,
  since the stage's timer read that pin under its limit;
* the last delay-cell stage takes the endpoints in the ECOs' keep-out box (x = 120 to
  160 um, y = 80 to 100 um) that miss hold (``IQC_HOLD_ECO_BOX_MARGIN`` = 0 ps). Their
  cell stands 1 um outside the box's west or east edge, on the endpoint's row, on the
  side of the net's driver, so that its wire into the box takes the way that the
  endpoint's branch took. Both of ``flowAAe``'s worst endpoints stood in the box.

The same commit makes ``make top-route`` keep the detailed route's own database as
``5_2_route_base.odb`` and start the post-route stages again from it when their inputs
change. Before, a change to those inputs in an existing build folder ran the stages
again on their own output.

The run is ``flowAB``: ``flowAA``'s detailed route (8 spacings, no short), then the
post-route stages of commit edc92de.

A trial first
-------------

The last stage's new code was first tried in a copy of the build folder, on
``flowAAe``'s database after the swaps in place, at 3 threads. With the box's endpoints
taken under the 8 ps margin (the first form of the change), 12 cells went in, five of
them at the box's edges, and the route pass read 289 violations after its first
iteration. The stage then took the box's endpoints only where they miss hold, and
ran again: 9 endpoints under the margin (3 more in the box left out), 9 cells, among
them an HB4xp67 at (161.0, 85.7) um for ``u_history.ram_wdata[219]/SI`` (-26.8 to +7.4 ps
on the changed nets' placement estimate) and one at (119.0, 85.8) um for
``u_settings.loop_on/SI`` (-4.8 to -6.0 ps on that estimate). The route pass read 214,
22, 14, 2, 1, 1 and 0 violations. On the extracted route (the stages' loader, RVT
Liberty read; ``build/s25/probe_hold.tcl``, not committed) the worst hold was +1.8 ps
at the fast corner, no endpoint was under 5 ps at the slow corner, and no pin was over
its capacitance limit. The placement estimate had read ``loop_on`` worse than it is:
it gives the long net from ``size_eco_1711366`` at (40.3, 35.6) um less delay than its
routed wire has.

flowAB: the post-route stages
-----------------------------

The detailed route is ``flowAA``'s (``make top-final NUM_CORES=14``, 62 minutes;
``runs/flow_top_nineteenth.rst``), kept in the build folder before its first ECO round
and put back as ``5_2_route.odb`` and ``5_2_route_base.odb``. The stages ran at 12
threads, in three steps, each a makefile in the build folder that includes the
project's and calls its stage macros in ``make top-route``'s order
(``drc_eco_rounds``; ``cell_eco_stage`` hold, the threshold-voltage passes,
``cell_eco_stage`` split, tileclock and holdswap; ``cell_eco_stage`` holdlast with
``IQC_HOLD_ECO_BOX_MARGIN=0``), the last step writing the post-route inputs' digest and
stamp as ``make top-route`` does. The stages ran the scripts of commit edc92de, except
that the first delay-cell stage ran ``top_hold_eco.tcl`` in an earlier form: its box
setting was then ``IQC_HOLD_ECO_IN_BOX`` (unset in that stage, so the box's endpoints
were left out, as the committed form does with ``IQC_HOLD_ECO_BOX_MARGIN`` unset), one
message's text differed, and two new message numbers were FLW-1027 and FLW-1028, which
``top_split_eco.tcl`` uses (now FLW-1049 and FLW-1050). The last delay-cell stage ran
the committed file. ``make top-final NUM_CORES=12``
then ran fill, the final report and the GDS without running any stage again.

* The violations' ECO, first round: its route pass stopped on DRT-1231 at
  ``u_reduce.steps[137]/SE``, as on ``flowAA``, and ran again with that pin's net
  stripped: 172, 21, 23, 17, 17 and 0 violations, so no second round ran.
* Delay cells: on the extracted route setup -28.9 ps and hold -42.4 ps; 493 endpoints
  under the 8 ps margin outside the box (76 in it left out), 493 cells kept, 2 endpoints
  still under the margin, no try passed over for its load; route of 916 nets: 1,699,
  423, 367, 55, 30, 30 and 0.
* Threshold-voltage swaps: 87 cells to SLVT for setup, 77 drivers of nets over the slew
  limit to SLVT (260 pins over the limit before, 182 after, on the flow's timer).
* Split step: ``net6524``'s 59 loads in 4 groups behind buffers, 29 of 30 drivers sized
  up (7 in the box left as they are): 182 pins before, 122 after on the changed nets'
  estimate; route 1,010, 195, 166, 41, 15, 18, 0, 10 and 0.
* The tiles' clock chain: three BUFx12 before the clock pins of ``u_tile_1`` and
  ``u_tile_6``; route 31, 13, 14 and 0.
* Swaps in place: the accumulators' clock branch, 42 clock cells to RVT, the hold
  misses' total from -1,086.8 to -202.5 ps at unchanged setup (+14.6 ps); then 301
  cells swapped in place (81 to hold buffers), 7 swaps undone, 77 endpoints still under
  the 10 ps margin; route 4, 4, 4 and 0.
* Last delay cells: on the extracted route, RVT Liberty read, worst hold -26.9 ps
  (``ram_wdata[219]``); 12 endpoints under the margin (4 more in the box left out, none
  of them under 0 ps), 12 cells: an HB4xp67 at (161.0, 85.7) um for ``ram_wdata[219]/SI``
  (-26.9 to +7.2 ps), one at (119.0, 85.8) um for ``loop_on/SI`` (-2.8 to -6.1 ps on the
  placement estimate, see the trial), and ten HB1xp67 to HB3xp67 at the pins of the
  capture RAM ``u_capture.u_ram_1`` (x = 23.5 um); route 140, 22, 10, 5, 5 and 0.

The flow's final report (``6_finish.rpt``): setup +14.66 ps and no setup violation, no
hold violation, no capacitance violation (the nearest pin 1.5 fF under its limit), 75
slew pins.

Whole run on ``flowAB``
-----------------------

``signoff run signoff/iqc_top.toml --record -j 8`` judged ``flowAB`` whole (excerpt in
``runs/signoff_top.rst``), in 28 minutes. SIGNOFF FAIL, 26 groups passing:

* routing (6 of 6), LVS (7 of 7), the deck (3 of 3, 1,351 s), the clocks (16 of 16),
  the bench (16 runs), gatesim (24 items), coverage, mutants, equivalence, crossings,
  the SDC checks, power (201.13 mW), levels and goals pass;
* slack and electrical failed only on the hold and capacitance rows of ``flowAAe``,
  under which nothing fails: hold passes at every corner in both modes (worst +25.1 ps
  at SS, +15.1 ps at TT, +4.5 ps at FF, from the timing group's tables), setup too
  (+15.4 ps at SS), and no pin is over its capacitance limit;
* 75 slew pins at SS (worst ``_29828_/Y`` 0.521 ns against 0.32), 4 at TT, 1 at FF
  (``place7174/A`` 0.322 ns), in both modes;
* ir, tried again as its 'tool:' row asks: VDD 3.36% and VSS 3.85% at the tiles' nodes,
  as on ``flowAAe``.

Against the figures that the README stated before the RTL's last two changes
(``flowR2b3``: hold -16.7 ps over 5 endpoints at FF, -3.7 ps over 1 at TT, -2.6 ps over 1
at SS; 146, 38 and 20 slew pins; no capacitance pin; routing, LVS, the deck and the
clocks passing), every item is as good or better: hold is met at every corner, and
slew misses at 75, 4 and 1 pins.

The hold and capacitance rows were removed and the slew row rewritten from this run.
``signoff run signoff/iqc_top.toml --only slack,electrical,ir -j 4`` with its own output
folder then read slack 36 of 36 (PASS) and electrical OPEN on the slew row. Its ir group
read PASS (VDD 1.71%), but that run had no power group, and its drop analysis took 48.4
mW for the whole top where the whole run, with the power group, takes 201.13 mW; that
pass is not a result, and the ir row stays on the whole run's figures.

Own checks on ``flowAB``
------------------------

One by one, on ``6_final``:

* floorplan check (``scripts/check_floorplan.tcl``, as ``make signoff`` runs it): 24 of
  24 pass; SLVT 6.3% of 27,496 cells; utilization 58.0%;
* chain walk: 8 chains through all 3,584 scan flip-flops;
* ``make scan-shift-top``: 8 chains of 2,377, 4,818 shift cycles, PASS (278 s);
* ``make flat-timing`` (3 threads): setup passes in both modes (func +15.4 ps at SS,
  shift +445.4 ps); hold -0.1 ps at FF over 1 endpoint in each mode, so FLAT TIMING
  FAIL (``runs/flat_timing.rst``); worst skew between the top's registers and a tile's
  106.0 ps at SS, 71.4 ps at TT and 51.9 ps at FF; clock slew 35.5 ps at TT. ``make
  flat-timing-fails`` (a tile's SPEF left out) failed on the annotation gate, as it
  must;
* ``make check-ir``: VDD 1.56% (worst ``clkbuf_leaf_114_clk_regs``, the tiles' nodes
  1.04%) and VSS 2.18% (worst ``clkload81``, tiles 1.24%), PASS; ``make
  check-ir-fails``: fed by three bumps it fails at 52.90%, as it must;
* ``make handoff NUM_CORES=6``, after the whole run: both levels' GDS, LEF, Liberty at
  SS and FF, netlist, SPEF and SDC in both modes; the hand-off SDC checks pass 7 of 7 in
  each mode at each level (tile 4,277 endpoint slacks, top 10,282).

Flat timing's one miss, from ``u_tile_7``'s ``u_gradient.grd_terms[110]`` to
``u_reduce.pair_terms[121]/D``, is one that sign-off, timing the tile by its views, reads
met: flat timing sees ``u_tile_7``'s registers 10.9 ps before the mean of the top's at
FF. It stays listed in the README.

``runs/iqc_top_routed.png`` is drawn from ``flowAB``'s GDS by ``make top-image``.

``make handoff`` streamed both levels' GDS again, as the README's open items describe, so
the tile's whole run was made again on the new GDS: ``signoff run
signoff/iqc_tile.toml --record -j 6``, SIGNOFF PASS, 26 checks, every recorded figure
the same (setup +10.3 ps, hold +7.1 ps, 29,137 synthesized cells, 19.086 mW).
