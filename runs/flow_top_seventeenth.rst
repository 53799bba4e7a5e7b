Top: the loop core at 55%, routed and signed off on the tagged RTL
================================================================

This record follows ``runs/flow_top_sixteenth.rst``. The build folder of that record
was still on the machine, so the top went on from ``flowW``'s global route. Thread
counts are given with each run.

flowW's detailed route again
----------------------------

``make top-route NUM_CORES=12 IQC_POST_ROUTE_ECO=0`` ran ``flowW``'s detailed route
again from its global route. At the same thread count the router repeats itself: its
first two passes gave 17,254 and 6,145 violations, as before. The earlier run's report
after pass 10 (133 violations) places nearly all of them in one spot, x = 135 to
146 um and y = 85 to 92 um: 54 on M4, 17 on M2 and 9 on M5 in the 5 um square at
x = 140, y = 85 um alone. Its 13th pass, the slow one, was one worker on that spot.

The spot lies in the strip's bottom rows, over the north edge of ``u_tile_6``
(placed R180), where the tile's pins stand about 0.1 um apart: ``grd_terms``,
``grd_perr``, ``out_data`` and then ``tap_coef``, 179 pins between x = 130 and
155 um. It is also the west end of the loop core's region (x = 138.24 to 260.28 um at
60%), which the placer packs, since the region's cells are pulled towards the west
column. Cell area over row area in bins of 5 um by 2.16 um (eight rows) on
``flowW``'s tree, for the bottom bin (y = 86.4 to 88.6 um):

.. list-table::
   :header-rows: 1

   * - x (um)
     - 135
     - 140
     - 145
     - 150
     - 155
   * - ``flowW``, loop core at 60%
     - 59.0%
     - 89.6%
     - 94.2%
     - 104.2%
     - 91.8%
   * - ``flowX``, loop core at 55%
     - 72.4%
     - 69.0%
     - 51.0%
     - 63.4%
     - 65.2%

The bins count each cell at its lower left corner, so one can pass 100%. The 10 um
columns of ``scripts/probes/strip_density.tcl`` over the whole strip (y = 84 to
98 um) read 75, 79 and 75% at x = 140, 150 and 160 um on ``flowW`` and 57, 60 and 72%
on ``flowX``.

The loop core at 55% (flowX)
----------------------------

``flowX`` is the same netlist (``flowW``'s synthesis at 00e339a) with the region sized
at 55% (``IQC_LOOP_CORE_FILL`` = 0.55 on make's command line, then committed as the
default in aeb3675): ``make top-cts`` and ``make top-grt`` at 3 threads beside the
route above, in a build folder of its own. Once its global route was read, ``flowW``'s
route was paused in its third pass, and ended when ``flowX``'s route was ahead of it
at every pass (after pass 10).

.. list-table::
   :header-rows: 1

   * - stage
     - ``flowX`` (55%)
     - ``flowW`` (60%)
   * - loop core region
     - 133.16 x 11.88 um from x = 132.68 um
     - 122.04 x 11.88 um from x = 138.24 um
   * - ``make check-floorplan-top`` items on 3_place.odb
     - 24 of 24 pass (loop core median x = 166.7 um; 52.7% of the placeable rows)
     - 24 of 24 pass (median x = 162.1 um; 53.3%)
   * - clock tree and its repair (placement estimate)
     - setup +11.5 ps, hold +9.3 ps; 575 endpoints repaired with 1,898 hold buffers
     - setup +49.7 ps, hold +10.1 ps; 666 endpoints, 2,461 hold buffers
   * - global route
     - no overflow after 9 extra iterations, 675,427 um
     - no overflow after 10, 677,281 um
   * - timing on the global route's parasitics
     - setup -134.5 ps, hold -7.3 ps; +36.5 ps after the size pass (174 cells, 48 up
       and 126 to another Vt), hold -6.6 ps
     - setup -84.8 ps, hold -25.3 ps; +80.2 ps after the size pass (105 cells), hold
       -26.9 ps
   * - slew and capacitance lines marked VIOLATED in the size pass's log
     - 244
     - 722
   * - detailed route (``flowX`` 14 threads, ``flowW`` 12), violations after passes 0 to 10
     - 17,332, 6,362, 5,676, 1,423, 635, 364, 278, 244, 198, 68, 52
     - 17,254, 6,145, 5,596, 1,168, 723, 551, 429, 350, 278, 180, 133

Setup after the size pass is 44 ps short of ``flowW``'s and of its 80 ps margin; hold
on the route is 20 ps better. After pass 10, 29 of ``flowX``'s 52 violations stood at
x = 135 to 140 um, y = 85 to 90 um, the region's new west end over the same pins.

The router's later passes left 52, 52, 4, 4 and 3 violations (passes 11 to 15; the
router calls them guide-tile and stubborn-tile passes), in 1 hour 54 minutes in all,
against ``flowW``'s 92 and 38 after 66 minutes for its 13th pass alone. The three
that stand are at x = 136.5 um, y = 85.9 to 88.3 um: two shorts of a signal to VDD
on M4 (``net8629`` and ``grd_terms[842]``) and one M6 spacing to VDD (``_02948_``).

flowX: the route's own database to GDS
--------------------------------------

With ``IQC_POST_ROUTE_ECO`` = 0, ``make top-final`` (4 threads) took the route's own
database through fill, the final report and GDS, and ``signoff run
signoff/iqc_top.toml --record -j 8`` judged it whole. The flow's final report (its
timer, ``scan_en`` free): setup -24.8 ps (8 endpoints), hold -11.3 ps (34), 211 slew
pins and 1 capacitance pin.

Whole run on ``flowX`` (report excerpt, notes and open rows' reasons left out)::

   FAIL  electrical   1 of 13 items passed
           fail capacitance/func/SS: 1 pins over; worst u_reduce.pair_terms[75]$_DFF_P_/QN 51.66 fF (at most 46.08)
           fail slew/func/SS: 211 pins over; worst u_tap_acc.tap_coef[84]$_DFF_P_/SI 0.7182 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.024783 ns (at least 0), u_settings.loop_on$_SDFF_PN0_/QN to u_loop_filter.step[19]$_SDFF_PN0_/D; 5 of 9712 endpoints miss
           fail output_setup/func/SS: -0.029858 ns (at least 0), u_feeder.eq_data[143]$_DFFE_PP_/QN to eq_data[143]; 8 of 332 endpoints miss
           fail output_hold/shift/FF: -0.000231 ns (at least 0), u_apb_regs.freq_init[19]$_SDFFE_PN0P_/QN to scan_out[7]; 1 of 332 endpoints miss
           fail hold/func/TT: -0.002422 ns (at least 0), u_tile_2/grd_terms[109] to u_reduce.pair_terms[407]$_DFF_P_/D; 3 of 9710 endpoints miss
           fail hold/func/FF: -0.015018 ns (at least 0), u_tile_1/grd_adapt to u_reduce.pair_adapt[1]$_SDFF_PN0_/D; 41 of 9710 endpoints miss, by 0.2419 ns in all
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.3626 % (at most 2.5), 23.5 mV at u_tile_4 (318.216, 43.2)
           fail drop/VSS: 3.8513 % (at most 2.5), 27 mV at u_tile_3 (315.984, 139.32)
   FAIL  routing      4 of 7 items passed
           fail shorts: 2 shorts: VDD to net8629 on M4 at 136.572 87.219 um, VDD to grd_terms[842] on M4 at 136.572 88.287 um
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VDD to grd_terms[842] to net8629
   FAIL  drc          3 of 5 items passed, 3198 s
           fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (136.52, 87.22) in iqc_top, (136.62, 87.22) in iqc_top, (136.52, 88.30) in iqc_top and 1 more
           fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (136.57, 85.86) in iqc_top, (136.57, 85.89) in iqc_top
   SIGNOFF FAIL iqc_top (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical; open: ir

The shift-mode and other-corner lines of electrical and slack repeat the ones shown.
The ir figures are those of every whole run since ``flowR2bk``: the row stays a
'tool:' row. Own checks on ``flowX``: floorplan check 24 of 24, chain walk (8 chains
through all 3,584 scan flip-flops) and scan shift (8 chains of 2,377, 4,818 shift
cycles) pass; flat timing fails (func setup -24.8 ps over 12 endpoints, hold at FF
-15.7 ps over 43 in func and 44 in shift); the top's views were written.

flowXe: one round of the violations' ECO and the threshold-voltage ECO
---------------------------------------------------------------------

Beside that run, ``make top-route`` with ``IQC_POST_ROUTE_ECO`` = 1, two rounds of
the violations' ECO and the cell ECOs off (``IQC_SPLIT_ECO``, ``IQC_HOLD_ECO``,
``IQC_TILE_CLOCK_ECO``, ``IQC_HOLD_SWAP`` = 0; 14 threads) worked on a copy of the
route. The first round took the wires off the three named nets and routed again:
71, 15, 13, 7, 7, 3, 3, 2 and 2 violations after its passes, in about 40 minutes, and
its report lists one.
The second round, which also moves the cells within 1 um of a violation, read 18, 1
and 26 after three passes and was stopped, since it did not converge and its passes
took some 10 minutes each.

``flowXe`` is the first round's database (one violation: ``grd_terms[842]`` short
to VDD on M4 at x = 136.52 um, y = 88.28 um) through the threshold-voltage ECO's two
passes (``flow/scripts/top_vt_eco.tcl``, run one by one with ORFS's ``run`` target at
14 threads, as ``make top-route`` runs them) and ``make top-final`` (fill, final
report, GDS). It is what ``make top-route`` gives with ``IQC_DRC_ECO_ROUNDS`` = 1 and
the cell ECOs off, made stage by stage from the saved round. The swaps: 83 cells to
SLVT in three rounds for setup (21, then 4, then 2 endpoints under the 15 ps margin,
none refused for hold), and 70 drivers of nets over the slew limit to SLVT (211 pins
over the limit before, 161 after, by the flow's timer). The flow's final report then
reads setup +4.9 ps, hold -11.3 ps (34 endpoints), 161 slew pins and 1 capacitance
pin.

Whole run on ``flowXe``
-----------------------

``flowXe`` took the place of ``flowX`` in ``build/flow/iqc_top`` and ``signoff run
signoff/iqc_top.toml --record -j 8`` judged it whole (report excerpt in
``runs/signoff_top.rst``). SIGNOFF FAIL, 22 groups passing:

* setup passes at every corner in both modes, +4.9 ps at SS; ``flowX``'s output setup
  miss is gone too;
* hold: -15.0 ps at FF (41 endpoints, 241.6 ps in all), -2.4 ps at TT (3); output hold
  in shift at FF -0.2 ps (``scan_out[7]``, 1 endpoint);
* 161 slew pins at SS (22 TT, 7 FF); 1 capacitance pin, ``u_reduce.pair_terms[75]/QN``
  at 51.7 fF against 46.08;
* routing and LVS: the one short of ``grd_terms[842]`` to VDD; the deck: M4.AUX.3 twice
  at that spot, every other judged rule passes (2,313 s);
* levels FAIL, "no run of its own has judged this GDS", and power 48.8 mW with the
  tiles at 0 W, hence a drop of 2.53% on VSS only. The own checks' ``make handoff`` on
  ``flowX`` had run the tile's ``finish`` stage again, which wrote the tile's GDS anew
  (888 bytes of time stamps differ), so the tile's whole run no longer matched it.
  With the GDS that the tile's run judged put back (a copy kept from the previous
  session's hand-off test, the same SHA-256), ``--only power,ir,levels`` gives levels
  PASS, 201.49 mW, and the drop of every whole run since ``flowR2bk``: VDD 3.36% at
  ``u_tile_4``, VSS 3.85% at ``u_tile_3``, the 'tool:' row.

Own checks on ``flowXe``, one by one: floorplan check 24 of 24 (SLVT 7.1% of 26,394
cells), chain walk 8 chains through all 3,584 scan flip-flops, scan shift 8 chains of
2,377 (4,818 shift cycles), ``make check-ir`` VDD 1.66% and VSS 2.25% (PASS; fed by
three bumps it fails at 53.0%), and ``make handoff``, whose SDC checks pass at both
levels in both modes (the first run on a routed top). Flat timing: setup passes in both
modes (func +4.9 ps at SS) for the first time on a routed top; hold at FF -15.7 ps (43
endpoints in func, 44 in shift); worst skew between the top's registers and a tile's
110.1 ps at SS; clock slew 56.9 ps at TT against 60. ``runs/iqc_top_routed.png`` is
drawn from ``flowXe``'s GDS.

What the runs point to
----------------------

* The spot at x = 136.5 um, y = 85 to 90 um, where the loop core region's west end
  meets the densest pins of ``u_tile_6``'s edge, is where the route's last violations
  stand at both fills. Room there, not more router passes, is what it needs: the ECO's
  second round, which moves cells by 1 um, did not converge.
* Hold and slew were left where the route put them: the ECO stages that cleared most of
  them on the RTL before the tag (``runs/flow_top_fifteenth.rst``) stay in
  ``make top-route`` and did not run here for lack of time.
* Run the top's sign-off before ``make handoff``, or the tile's again after it.
