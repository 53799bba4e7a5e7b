Top: the kept memory acknowledge, laid out and signed off
=========================================================

This record follows ``runs/flow_top_seventeenth.rst``. The RTL changed once more
(commit 2a9a00b): a compute reset keeps a set memory acknowledge until the request
drops, so a window read's data register loads once for each request. The top was laid
out again from synthesis with the flow settings of aeb3675 (loop core region at 55%);
the tile did not change. The run is ``flowY``; its layout after the post-route ECOs is
``flowYe``. Thread counts are given with each step.

Why the RTL changed
-------------------

A ``HIST_PTR`` read whose acknowledge both APB synchronizer flip-flops had taken
could be cut by a compute reset. The reset cleared the acknowledge while the request
was still up, the ``clk`` side took the same read up again and reloaded the read data
register ten edges after the reset began, and the APB side completed the read on the
acknowledge from before the reset, taking the register at an edge that could fall
picoseconds from that reload. The bench run ``pointer_cut`` (commit 7d67aa3) places
that reload two and one ``clk`` edges before the completing edge, on the first edge
after it and one later. On the RTL before the change it fails twice, in the two
placements before the completing edge (``signoff run --only bench`` in a work tree
with the RTL of commit 2a9a00b's parent and the new cases; the ``resets`` run fails
there too, since the change moved one of its reads by an edge)::

   MISMATCH pointer_cut: transfer 8 ( read 0x8800), expected edge 63 data 006b002b err 0, got edge 63 data 00000000 err 0
   MISMATCH pointer_cut: transfer 14 ( read 0x8800), expected edge 108 data 00330033 err 0, got edge 108 data 00000000 err 0

On the changed RTL every run passes: ``signoff run signoff/iqc_top.toml --only
lock,design,bench,coverage,mutants -j 4`` gives bench 16 of 16, line coverage 99.6%
(474 of 476), branch coverage 98.1% (157 of 160) and mutants 30 of 30 and 20 of 20
caught; ``--only gatesim`` on the new synthesis netlist passes its 12 items for that
netlist, and its item for the final netlist could not run before the layout existed
(the whole run below passes all 24); the four-state reset check passes, and
the model checks pass 13 of 13. The generator's check that the read data hold from
the APB side's first sample of the acknowledge to the completion fails on a copy of
the model before the change, and so does the model check
``test_memory_ack_kept_compute``.

flowY: synthesis to the detailed route
--------------------------------------

``make top-synth`` and ``make top-grt`` at 12 threads, then ``make top-final`` at 14
threads, in ``build/flow/iqc_top`` (``flowXe`` moved aside). Synthesis: 21,362 cells
(``flowX``: 21,357), 3,584 flip-flops, SLVT 9.3%.

.. list-table::
   :header-rows: 1

   * - stage
     - ``flowY``
     - ``flowX``
   * - ``make check-floorplan-top`` items on 3_place.odb
     - 24 of 24 pass
     - 24 of 24 pass
   * - strip rows' cell area in 10 um columns at x = 130, 140, 150, 160 um after the
       tree (``scripts/probes/strip_density.tcl``, y = 84 to 98 um)
     - 54, 53, 64, 70%
     - 57, 60, 72% at x = 140, 150, 160 um
   * - clock tree and its repair (placement estimate)
     - setup +38.9 ps, hold +9.7 ps; 763 endpoints repaired with 2,374 hold buffers
     - setup +11.5 ps, hold +9.3 ps; 575 endpoints, 1,898 hold buffers
   * - global route
     - no overflow after 9 extra iterations, 675,196 um
     - no overflow after 9, 675,427 um
   * - timing on the global route's parasitics
     - setup -57.3 ps, hold -27.2 ps; +80.2 ps after the size pass (221 cells, 85 up
       and 136 to another Vt), hold -26.5 ps
     - setup -134.5 ps, hold -7.3 ps; +36.5 ps after the size pass, hold -6.6 ps
   * - slew and capacitance lines marked VIOLATED in the size pass's log
     - 190
     - 244
   * - detailed route (14 threads), violations after each pass
     - 17,228, 6,449, 5,943, 974, 501, 378, 339, 224, 206, 156, 55, 34, 23, 23, 7
       (2 h 3 min)
     - 17,332, 6,362, 5,676, 1,423, 635, 364, 278, 244, 198, 68, 52, 52, 4, 4, 3
       (1 h 54 min)

The seven violations that the route leaves stand at x = 136.0 to 136.8 um, y = 87.3
to 88.9 um, the spot where ``flowX``'s three stood: four shorts (two between signals
on M2, ``_04226_`` to VDD on M3, ``grd_perr[13]`` to VDD on M4) and three spacings to
VDD or VSS on M3, M4 and M6. A probe of the special wires there shows why the spot
is the same at both placements: the VDD strap on M5 at x = 136.512 to 136.632 um runs
up through the strip's rows and drops a via stack to each VDD rail, every 0.54 um,
right over the densest pins of ``u_tile_6``'s edge. The short at x = 136.5 um is at
that strap, not at the loop core's cells.

flowYe: after the route
-----------------------

``make top-final`` went on into the post-route ECOs with their defaults. The first
round of the violations' ECO took the wires off the seven violations' nets and routed
them again: 193, 20, 17, 16, 16, 7 and 7 violations after its first seven passes, about
5 minutes a pass, back at the route's own count. To leave time for the whole sign-off
in this session, the make chain was stopped in that round's eighth pass, before its
route pass wrote anything, so ``5_2_route.odb`` stayed the detailed router's own
database. Then, as ``flow/scripts/top_vt_eco.tcl``'s two passes run in ``make
top-route``, the threshold-voltage ECO (ORFS's ``run`` target at 14 threads) and
``make top-final NUM_CORES=14 IQC_POST_ROUTE_ECO=0`` (fill, final report, GDS). The
chain of these commands was a script in the build folder, not in the tree; ``make
top-final`` with ``IQC_DRC_ECO_ROUNDS`` = 0 and ``IQC_SPLIT_ECO``, ``IQC_HOLD_ECO``,
``IQC_TILE_CLOCK_ECO`` and ``IQC_HOLD_SWAP`` = 0 runs the same stages from the committed
files.

* On the route's extracted parasitics before the swaps: setup -40.2 ps (19 endpoints),
  hold -29.7 ps (422 endpoints).
* The swaps: 224 cells to SLVT for setup in eight rounds (49 endpoints under the 15 ps
  margin, then one, none refused for hold), and 64 drivers of nets over the slew limit
  to SLVT (196 pins over the limit before, 143 after, by the flow's timer).
* The flow's final report: setup +4.2 ps, no setup violation; hold 422 endpoints,
  worst -29.7 ps at the fast corner; 143 slew pins; no capacitance pin.
* ``make check-floorplan``'s script on ``6_final.odb``: 24 of 24 pass, SLVT 7.2% of
  26,938 cells. The chain walk finds 8 chains through all 3,584 scan flip-flops.

The hold misses are left for the stages that did not run. The tree's repair met hold
on the placement's estimate with 2,374 hold buffers (``flowX``: 1,898); the global
route read -26.5 ps and the detailed route's extraction -29.7 ps over 422 endpoints
(``flowX``: -6.6 ps on the global route, -11.3 ps over 34 in ``flowXe``'s final
report). The delay-cell, tiles' clock and
swap-in-place ECOs, which took the layout before the tag from 85 hold endpoints to 5,
stay in ``make top-route`` and did not run here.

Whole run on ``flowYe``
-----------------------

``signoff run signoff/iqc_top.toml --record -j 8`` judged ``flowYe`` whole (excerpt in
``runs/signoff_top.rst``). SIGNOFF FAIL, 21 groups passing:

* setup passes at every corner in both modes; the bench (16 runs), gatesim (24 items,
  the final netlist included), coverage, mutants, equivalence, crossings, the SDC
  checks and power (201.76 mW) pass;
* hold: -34.8 ps at FF (433 endpoints, 5.155 ns in all, worst ``u_tile_1/out_data[7]``
  to ``u_feeder.eq_data[27]``), -19.1 ps at TT (104), -4.2 ps at SS (3);
* 143 slew pins at SS (4 TT, 17 FF); 1 capacitance pin, ``_37099_/Y`` at 23.7 fF
  against 23.04;
* clocks: port skew of ``clk`` 60.1 ps against 45.45 at SS (34 of 553 port registers,
  worst ``u_feeder.eq_data[133]``; TT 56.5, FF 54.6) and clock slew 69.0 ps at TT at
  ``u_nco.phs_lane[1]`` (1 pin); ``flowXe`` passed both;
* routing: the seven violations at x = 136.5 um (4 shorts, 3 spacings); LVS: 3 shorts;
  the deck: M4.AUX.3 and M4.S.1, two markers each at that spot (3,126 s);
* IR: VDD 3.36% and VSS 3.85% at the tiles' nodes, the 'tool:' row;
* slack also failed on a stale row: ``flowXe``'s shift-mode output hold endpoint no
  longer misses, and the row has been removed;
* levels: the tile's whole run (``build/signoff/tile_full``) "says PASS, but changed
  since: rtl/iqc_handshake.sv, rtl/iqc_top.sv". The tile's run counts every RTL file,
  since the top's bench tests it where it stands, so it must run again after a change
  to the top's RTL. ``signoff run signoff/iqc_tile.toml --record -j 12`` on the same
  tile layout then gave SIGNOFF PASS (26 checks, every recorded figure as before), and
  the top's ``--only levels`` passes (1 of 1). The whole run's verdict stays as it was
  written.

The pending rows were then rewritten from this run, keyed by the items that fail:
hold and slew as before, capacitance, the two clock items, the routing check's shorts
and each of its six rule items, LVS's shorts, the deck's two rules and the ir row.
``signoff run signoff/iqc_top.toml --only slack,clocks,electrical,routing,lvs -j 4``
with the new rows reads OPEN on each. The deck's two rows have not been through a run
of their own (the deck takes 52 minutes); they name the two rules that the whole run
found, and nothing else in the deck fails.

Own checks on ``flowYe``, one by one: floorplan check on ``6_final.odb`` 24 of 24
(SLVT 7.2% of 26,938 cells), chain walk 8 chains through all 3,584 scan flip-flops, scan
shift 8 chains of 2,377 (4,818 shift cycles, PASS), ``make top-views``, and flat timing:
setup passes in both modes (func +4.2 ps at SS), hold at FF -37.7 ps over 416 endpoints
in each mode (4,975.6 ps in all); worst skew between the top's registers and a tile's
149.7 ps at SS, 110.1 ps at TT and 95.2 ps at FF; clock slew 69.0 ps at TT. The own drop check (``scripts/check_ir.tcl`` with
``make check-ir``'s settings, run by hand with the tile's previous whole run as its tile
report, since the tile's new run was emptying its folder) reads VDD 1.71% (worst
``place7251``, the tiles' nodes 1.04%) and VSS 2.22%, PASS; fed by three bumps it fails
at 53.08%, as ``make check-ir-fails`` must.
``runs/iqc_top_routed.png`` is drawn from ``flowYe``'s GDS.

``make handoff`` was started after the whole run and stopped: ORFS takes every file
under ``rtl/`` as an input of the tile's synthesis, so after the change to the top's RTL
it started the tile again from synthesis. It had rewritten the tile's synthesis,
floorplan and placement results and was in the tree stage when it was stopped; nothing
from the tree on was written, and the tile's final database, GDS (the same SHA-256) and
views are the ones its sign-off judged. The hand-off was then run as ``make handoff``'s
recipe alone (a script in the build folder's notes, the same commands without the
prerequisites, 2 threads), after the tile's run: both levels' files copied, and the
hand-off SDC checks pass in both modes at both levels, 7 of 7 each (tile 4,277 endpoint
slacks, top 10,308).

What the runs point to
----------------------

* The router's last violations stand at x = 136.5 um at three placements (``flowW``,
  ``flowX``, ``flowY``), under the M5 VDD strap that drops a via stack to every rail over
  ``u_tile_6``'s densest pins. Moving that strap off the pins, or leaving the strip's
  rows there without straps' via stacks, is the next attempt; more room for the loop
  core's cells is not.
* Hold needs the delay-cell, tiles' clock and swap-in-place ECOs that ``make top-route``
  has and that did not run here; the clock's port skew and leaf slew need a look at
  this placement's tree.
* ORFS's tile inputs should be the tile's own RTL files, so that a change to the top's
  RTL no longer rebuilds the tile under ``make``.
