Top: make signoff from a clean checkout, scan order on the tree, and the loop core at 60%
=========================================================================================

This record follows ``runs/flow_top_eighth.rst``. The trials below were run on this
machine in build folders of their own from ``flowL``'s synthesis and floorplan (or its
placement, where said), with the routed tile's views. Thread counts are given with each
run.

make signoff from a clean checkout
----------------------------------

``make signoff NUM_CORES=8`` ran once on a fresh clone of commit d29a5c1 in an empty
build folder (``/var/cache`` on this machine, outside CI): both levels from the RTL to
GDS, the hand-off views of both levels (``make handoff``), then
``scripts/signoff_all.sh``. It took 153 minutes and exited 2, since the top's sign-off
and the flat timing fail. Its top is ``flowL`` again, byte for byte: the final netlist
and DEF of both levels are identical to ``flowL``'s and the tile's committed build's
(``cmp``), and the top's detailed route fell through the same counts to 200 at 8
threads as ``flowL``'s did at 12. The net-name ECO that ``flowL`` needed is no longer
needed, since the tree script names its nets apart.

.. list-table:: make signoff at d29a5c1 (clean clone, 8 threads)
   :header-rows: 1

   * - level
     - stage reached
     - WNS (SS)
     - TNS (SS)
     - worst hold
     - global-route overflow
     - router violations
     - die area
     - sign-off
   * - ``iqc_tile``
     - GDS and views
     - +10.3 ps
     - 0
     - +7.1 ps
     - 0
     - 0
     - 6,350.3 um2
     - SIGNOFF PASS (26 groups)
   * - ``iqc_top``
     - GDS and views
     - -38.1 ps
     - -767.8 ps (40 endpoints)
     - -48.4 ps (SS)
     - 0
     - 200
     - 66,253 um2
     - SIGNOFF OPEN (22 groups pass)

Own checks in the same run (``build/signoff_all/summary.txt``)::

   signoff_iqc_tile         PASS    305s
   signoff_iqc_top          FAIL   1077s
   floorplan_iqc_tile       PASS      2s
   floorplan_iqc_top        PASS      5s
   chains_iqc_tile          PASS      1s
   chains_iqc_top           PASS      1s
   reset_x                  PASS      2s
   scan_shift_iqc_tile      PASS     40s
   scan_shift_iqc_top       PASS    206s
   scan_shift_fails         PASS     40s
   flat_timing              FAIL    527s
   flat_timing_fails        PASS    112s
   chains_fail              PASS      1s
   floorplan_fails          PASS      1s

Flat timing read -39.6 ps of setup (func, SS) and -31.4 ps of hold (func and shift, FF),
with 127.6 ps of worst skew between the top's registers and a tile's at SS, as on
``flowL``. Its layout is ``flowL``'s, whose routed picture was committed in the last
record; ``runs/iqc_top_routed.png`` now shows ``flowG2``.

Scan segments ordered on the tree
---------------------------------

On ``flowL``'s tree the strip at x = 140 to 170 um held 175 hold buffers in front of
scan-in pins (``scripts/probes/hold_sinks.tcl`` with X0 = 140, X1 = 170, 325 hold
buffers there in all). The stitch after global placement orders each segment by place
alone, before any clock arrival is known.

``flow/scripts/top_scan_reorder.tcl`` (commit be05e20) walks each segment of the top's
clk registers again after the tree, from tile k's ``scan_out[1]`` pin, with a hop
costing its length plus ``IQC_SCAN_SKEW_COST`` um for each ps by which the capturing
register's clock arrives after the launching one's, beyond
``IQC_SCAN_SKEW_ALLOWANCE`` ps (slow-corner arrivals on the placement estimate). Each
segment keeps its registers, its first net and its last register, so it ends where the
stitch ended it. Shift runs at 10 ns, so a hop from a later to an earlier clock costs
no setup. The tree's repair then follows as before. Runs on ``flowL``'s placement and
tree (4 threads):

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - SI pins missing hold before repair
     - scan hop length
     - endpoints with hold misses, hold buffers added
     - hold on the global route (SS and FF)
   * - ``flowL``
     - stitch order
     - 223
     - 5,350 um
     - 978, 2,394
     - -35.0 ps
   * - ``flowQ``
     - 2 um/ps beyond +10 ps
     - 200
     - 5,402 um
     - 930, 2,311
     - not run
   * - ``flowO``
     - 2 um/ps beyond -15 ps
     - 69
     - 6,748 um
     - 694, 1,995
     - -64.7 ps
   * - ``flowO2``
     - 2 um/ps beyond -30 ps
     - 69 (same walk as ``flowO``)
     - 6,748 um
     - 694, 1,995
     - not run

Almost every hop's capture clock lies within 15 ps of its launch clock, so an
allowance of -15 ps or less makes the cost a plain pull towards earlier clocks, and
``flowO2`` repeated ``flowO`` exactly.

``flowO``'s global route (4 threads; 0 overflow, 645,470 um against 649,867 um) met
setup after the size pass (+80.0 ps) but its hold was worse than ``flowL``'s. A hold
probe on the route's parasitics (``build/s14/grt_hold2.tcl``, not committed; scan_en
free as in the flow) lists 38 misses at SS and 168 at FF, most of them at
``u_tap_acc.gen_acc`` (SI -64.7 ps, D -28.0 ps), against 31 and 70 on ``flowL``. The
cause is one clock net, not the scan order. ``u_tap_acc``'s clock gate hangs behind
two delay buffers on ``clknet_leaf_0_clk``, whose other loads are the clock pins of
tiles 0, 1 and 6. On ``flowL``'s route the branch from ``clkbuf_leaf_0_clk`` (144.3,
92.9 um) to ``delaybuf_2_clk`` (154.9, 92.3 um) runs about 20 um and that stage takes
59.6 ps at SS; on ``flowO``'s it leaves west along the strip, climbs to y = 143 um
over the tiles and comes back, some 165 um, and the stage takes 151.0 ps. The gated
clock then comes 77 ps later at SS than on ``flowL``.

``IQC_SPLIT_TILE_NETS`` = 1 (commit be05e20, in ``flow/scripts/top_post_cts.tcl``)
gives each clock net that reaches tiles' clock pins and also clock buffers or gates a
twin of its driver beside it, on the same input, for the other loads. On ``flowL``'s
placement it split two nets. With the reorder (``flowG``, 6 threads):

* 179 SI pins missing hold before the reorder, 23 after; 656 endpoints repaired with
  2,207 hold buffers; setup +0.8 ps after the tree's repair (placement estimate).
* Global route: 0 overflow, 654,268 um; setup -99.2 ps on the route and +80.1 ps after
  the size pass; hold -27.6 ps (no miss at SS, 199 at FF: 87 at
  ``u_tap_acc.tap_coef``'s D pins down to -28.6 ps, 52 at ``u_reduce.pair_terms``).
* The strip stays as full: 82, 96 and 93% at x = 140, 150 and 160 um on the route
  (``scripts/probes/strip_density.tcl``, y = 84 to 98 um), against 79, 96 and 93% on
  ``flowL``. Hold buffers before scan-in pins there fell from 175 to 11, but those
  before D pins rose from 45 to 78, and 311 hold buffers remain in x = 140 to 170 um.

Both steps stay off by default (``flow/iqc_top/config.mk``): neither emptied the strip,
and neither has been through a detailed route.

Loop core at 60%
----------------

The loop core region (``flow/scripts/top_loop_core.tcl``) is 104.38 um wide at 70%
and starts at x = 147.04 um. The placer packs its west end, which faces the west
column, and the repairs fill it further: 96 to 97% at x = 150 to 160 um on
``flowL``. ``flowG2`` (6 threads) ran from the floorplan with
``IQC_LOOP_CORE_FILL`` = 0.60 and both steps above on:

* Region 121.77 um wide from x = 138.35 um. Four clock nets split; 207 SI pins
  missing hold before the reorder, 32 after; 745 endpoints repaired with 2,435 hold
  buffers; setup -0.1 ps after the tree's repair (placement estimate; -88.0 before).
* Strip fill after the tree: 82, 74, 77 and 70% at x = 140 to 170 um in 10 um steps
  (``flowL``: 79, 97, 93 and 86%); nowhere in the strip past x = 10 um above 82%.
* Global route: 0 overflow after 13 iterations (``flowL``: 17); 681,570 um of wire
  (+4.9%); setup -163.6 ps on the route and +23.4 ps after the size pass, which did not
  reach its 80 ps margin; hold -24.4 ps on the route; 497 slew and capacitance lines
  after the size pass (``flowL``: 370).
* The worst path after the size pass ends at a clone of the history's clock gate,
  through a net with 528 ps of slew; the worst before it was the ``eq_data`` output,
  driven by an SDFHx1 through 37 fF.

``flowG2`` taken to GDS
-----------------------

Since the global route had no overflow and its timing after the size pass was met, if
short of the margin, ``flowG2`` went on to the detailed route (6 threads, with
``make signoff``'s route beside it for the first 50 minutes; 1 hour 21 minutes), fill,
final report and GDS. The router's violations after each of its 15 passes::

   flowG2  16,523  6,292  5,875  1,173  648  414  309  208  164  136  39  39  11  11  6
   flowL   17,337  6,359  5,606  1,362  864  756  600  477  459  381  315  314  314  258  200

The six left lie at x = 141.8 to 142.0 um, near the region's west edge. The final report
(``6_finish.rpt``) reads setup -51.3 ps (TNS -179.2 ps, 12 endpoints), 297 hold, 583
slew and 1 capacitance misses, and 625,846 um of routed wire; ``flowL`` read -38.1 ps
(TNS -767.8 ps, 40 endpoints), 176, 370 and 0, and 592,500 um. Its whole sign-off is in
``runs/signoff_top.rst``: the routing, deck and LVS misses fell to 6, 6 and 3, the SS
hold miss to -9.3 ps, and setup, slew, port skew and the clock slew at
``u_settings.loop_on`` got worse. ``flowG2`` is the sign-off layout from here on, and
its three settings are the flow's defaults (``flow/iqc_top/config.mk``). Which of the
three settings did what in the route was not separated; the fill is the one that
emptied the strip. A fresh build of these defaults was not compared with ``flowG2``.

Repair and a second global route on ``flowG2``'s tree (not kept)
----------------------------------------------------------------

``flowG3`` (6 threads) took ``flowG2``'s tree through the global route's repair pass
and a second route (``IQC_GRT_REPAIR`` = 1), to see whether the emptier strip now has room
for the repair's buffers. The repair added 83 buffers on 117 nets and 335 hold buffers
(setup +49.0 ps and hold -5.2 ps on the placement estimate); the second route cleared its
overflow with 695,604 um of wire (``flowG2``: 681,570) and read setup -92.9 ps and hold
-23.7 ps. A size pass on that route's parasitics (the script changed by hand to write
them; not committed) ended at setup +3.4 ps, hold -24.3 ps and 443 slew and
capacitance lines, against +23.4 ps, -24.5 ps and 497 on ``flowG2``. It was not taken to
a detailed route.

Own checks on ``flowG2``
------------------------

``scripts/signoff_all.sh`` (8 threads) on ``flowG2``'s layout found the top's floorplan
check failing on its chain item (``8 scan chains from scan_in to scan_out through 3574 of
3574 flops``, FAIL): on chain 0 the repair had put seven buffers between the last flop
(``u_feeder.stage1_data[63]``) and the ``scan_out`` buffer, and the check looks at most
eight cells deep for the port. The chain check and the scan shift simulation, which
walk the same chains without that limit, passed. The miss stands: the check was run
once with a limit of 32 and then passed, but that change was taken back, since it
raised a check's bound after the check had failed. A shorter end for the chain, or a
chain end placed near its port, is the fix to look for.

The whole script's summary on ``flowG2`` (``build/signoff_all/summary.txt``)::

   signoff_iqc_tile         PASS    300s
   signoff_iqc_top          FAIL   1062s
   floorplan_iqc_tile       PASS      1s
   floorplan_iqc_top        FAIL      5s   (chain item: scan_out[0] beyond 8 cells)
   chains_iqc_tile          PASS      1s
   chains_iqc_top           PASS      2s
   reset_x                  PASS      1s
   scan_shift_iqc_tile      PASS      2s
   scan_shift_iqc_top       PASS    197s   (8 chains of 2,375 or 2,376, 4,816 shift cycles)
   scan_shift_fails         PASS     35s
   flat_timing              FAIL    514s   (runs/flat_timing.rst)
   flat_timing_fails        PASS    102s
   chains_fail              PASS      1s
   floorplan_fails          PASS      1s

Driver upsizing on ``flowG2``'s route (not kept)
-----------------------------------------------

Driver upsizing in the size pass (``IQC_GRT_SLEW_TARGET`` = 250) had held up
``flowJ``'s detailed route by filling the strip's fullest rows to 98%. With the strip at
82% at most, ``flowG4`` (4 threads) ran ``flowG2``'s route and size passes again with it:
432, 192 and 127 drivers upsized in three rounds (460, 220 and 180 over 250 ps), the
legalizer moved cells 1,647 um in all (``flowG2``: 18.5 um), and the strip's fill in 10
um steps stayed as it was. Setup after the pass was the same, +23.4 ps, and the slew and
capacitance report after it listed 303 violators against ``flowG2``'s 234: the larger
drivers load the nets before them. It was not taken to a detailed route; slew needs
buffers planned before the route, not larger drivers after it.

The 60% region alone (``flowG5``)
---------------------------------

To part the three settings' effects, ``flowG5`` (6 threads) ran ``flowG2``'s placement
(the 60% region) through the tree and the global route with the scan reorder and the
net split off (``IQC_SCAN_SKEW_COST`` = 0, ``IQC_SPLIT_TILE_NETS`` = 0). It was not taken
to a detailed route, so the route's convergence is not parted.

.. list-table::
   :header-rows: 1

   * - figure
     - ``flowG5`` (60% only)
     - ``flowG2`` (60%, reorder, split)
   * - tree's repair: endpoints with hold misses, hold buffers
     - 1,013, 2,827
     - 745, 2,435
   * - setup and hold after the tree's repair (placement estimate)
     - +9.5 ps, +9.4 ps
     - -0.1 ps, +9.4 ps
   * - global route: iterations to no overflow, wire
     - 15, 683,618 um
     - 13, 681,570 um
   * - setup and hold on the route
     - -82.2 ps, -17.4 ps
     - -163.6 ps, -24.4 ps
   * - setup after the size pass; slew and capacitance violators listed after it
     - +65.0 ps; 319
     - +23.4 ps; 234
   * - strip fill at x = 140 to 170 um (10 um steps, on the route)
     - 82, 74, 77, 71%
     - 82, 74, 77, 70%

The region's size empties the strip by itself. The reorder and the split save 392 hold
buffers and 85 slew and capacitance violators but cost setup on the route: ``flowG2``'s
worst path after the size pass ends at a clock gate's enable (a clone of the history's
gate), where an earlier gate clock leaves less time; that the split made it earlier was
not traced.
