Top: the strip's detours, the new floorplan to GDS, and make signoff
=====================================================================

This record follows ``runs/flow_top_third.rst``. It covers why the top misses setup
after routing (the strip's nets detour far beyond their length), two trials aimed at
that cause, the detailed route of the new floorplan to GDS with its whole sign-off
run, and the first ``make signoff`` from a clean checkout. Runs were made on this
machine in build folders of their own: ``build/flow5`` (the new floorplan, its
detailed route), ``build/flow7`` (signals on M8, trial) and ``build/flowD``
(routing channels along the strip, trial); ``make signoff`` ran in a fresh clone of
the repository with an empty build folder.

Why the routed top misses setup: detours
----------------------------------------

The whole sign-off of the routed top of f708781 (``runs/signoff_top.rst``) failed
setup by 316 ps at SS. Its worst paths run from the first reduction level beside a
lane pair (``u_reduce.gen_sum``) to the final reduction at the strip's centre
(``u_reduce.steps``), and from there into the tap accumulators. Each has one or two
nets of 40 to 53 fF driven by a BUFx3 or an XOR2x2 (200 to 224 ps a stage); the
placement estimate saw these nets at about half that load, so no repair before
routing sized them.

``scripts/probes/route_detour.tcl`` and ``route_detour.py`` (not part of the flow)
set each signal net's routed length in the final DEF against its half-perimeter
over the pins. On the routed top of f708781::

   HPWL class (um)     nets  HPWL (um)  routed (um)  ratio
   under 10           22194      52351        55543   1.06
   10 to 30            2310      39739        47155   1.19
   30 to 100           2602     162266       240628   1.48
   100 and more        1545     186527       306263   1.64
   routed length by layer (um): M2 38559, M3 68349, M4 68023, M5 61569, M6 260010, M7 162339

The nets of the worst paths are among the long ones: ``_08820_`` (the XOR2x2's
output) routes 220 um for 100 um of HPWL, ``net6173`` 210 for 112, ``net6012`` 312
for 111 and ``net7741`` 258 for 110. ``net6012`` runs from the strip at y = 87 um
down M7 to y = 13 um, along M6 at that height for 131 um, and back up: the router
found no free M6 track nearer the strip. Gradient terms from the tiles to the
gather registers (``grd_terms``) route up to 4.35 times their HPWL, over the tiles
and back. Read as a share of the die's width in 5 um bands of height, M6 carries 68
to 69% in the strip's bands and 30 to 40% in the 20 um on either side; M2 and M4
are used only in the strip (30% and 70%).

So the strip's horizontal tracks, on its own layers and on M6 next to it, are the
limit: the buses that the plan puts there (gather, broadcast, feeders, collectors)
need more tracks than lie within reach, the router pushes them out over the tiles,
and the paths that cross half the strip in one cycle lose 150 to 300 ps.

Trial: signals on M8 (not kept)
-------------------------------

``flow7`` routed ``flow5``'s tree database with the committed route pass
(``flow/scripts/top_global_route.tcl``, IQC_GRT_PASS = route, 3 threads), with
MAX_ROUTING_LAYER = M8 and a copy of ``top_fastroute.tcl`` that adds M8 at an
adjustment of 0 and estimates M8 with the extraction rules' resistance (8.4e-3
ohm/um, as ``top_final_rc.tcl``) and M6's capacitance. M8 brought 970,829 more
horizontal resources. Against ``flow5_keep`` (the same database up to M7):

.. list-table::
   :header-rows: 1

   * - route
     - iterations to no overflow
     - wire length
     - setup (SS)
     - TNS
     - hold (FF)
     - M6 / M7 / M8 demand
   * - ``flow5_keep``, M2 to M7
     - about 30 of 50 (43 minutes, 4 threads)
     - 757,296 um
     - -287.0 ps
     - -28,772 ps
     - -88.0 ps
     - 461,572 / 295,998 / -
   * - ``flow7``, M2 to M8
     - 9 (11 minutes, 3 threads)
     - 625,471 um
     - -145.2 ps
     - -5,151 ps
     - -47.3 ps
     - 379,996 / 177,116 / 90,674

This confirms the cause: with more horizontal tracks the route is 17% shorter, M7's
detours fall by 40%, and setup gains 142 ps. It is not kept: the specification's
layer rule (tiles to M5, the top to M7, M8 and M9 for power) and the locked routing
limit (top layer M7) leave M8 to the grid. The worst path left on ``flow7``'s route
(-145.2 ps) starts at a ``u_reduce.steps`` flop whose SDFHx1 drives 30 fF (385 ps
slew) and crosses an AND3x1 driving 23 fF, with 52 ps of clock skew against it:
loads that a repair on the route's parasitics would size.

Trial: routing channels along the strip (not kept)
--------------------------------------------------

Within M2 to M7 the strip can only gain horizontal tracks by height. ``flowD``
made the die 5.4 um taller (185.76 um) and left 2.7 um more without rows on each
side of the strip (``IQC_STRIP_CHANNEL``, a keep-out band beside the edge row that is
already cut), so that the strip's placeable rows and the top's starting utilization
stay as they are while M2 to M6 gain about 380 horizontal tracks beside the strip.
Synthesis was ``flow5``'s; placement ran on 4 threads. Global placement diverged in
each of five variants (``GPL-0305``, an invalid step length), as an 11.88 um strip
did in an earlier session (``runs/flow_top_route.rst``):

.. list-table::
   :header-rows: 1

   * - variant
     - overflow before the timing-driven repair
     - after it
   * - bands across the core's whole width, loop core region sized on the strip
       with the bands (79.70 x 15.12 um)
     - 0.63
     - 0.90 to 0.99 until the step failed
   * - the same, region on the strip's rows only (123.93 x 9.72 um, as ``flow5``)
     - 0.22 (iteration 300)
     - 0.90, never below 0.88
   * - bands along the tiles only (the west column keeps its rows)
     - 0.21 (iteration 300)
     - 0.88 to 0.92
   * - the same without the loop core region
     - 0.33 (iteration 900)
     - 0.85 to 0.96
   * - bands along the tiles, region kept, timing-driven changes not kept
       (``GPL_KEEP_OVERFLOW = 0``)
     - 0.24 (iteration 300)
     - 0.89 to 0.99

In every variant the overflow, falling normally up to the timing-driven step, jumped
to about 0.9 right after it and never fell again; the loop core region, where
present, had finished (``GPL-1016``, iteration 372 or 395) while the rest went on.
``flow5``, with the strip 5.4 um lower, passed the same step at 0.635 and 0.195 and
converged. The cause inside the placer was not found; the variant was not kept and
its scripts were not committed.

make signoff from a clean checkout (first stage)
------------------------------------------------

A fresh clone of the repository at 7a4834b, with an empty build folder, ran ``make
tile-routed-views top-grt NUM_CORES=4`` from 21:31 to 23:02 (91 minutes): the tile
from synthesis to its routed views, then the top from synthesis through placement,
the tree and the global route. The rebuilt tile's LEF and Liberty views are byte for
byte those of the build that the top of this record uses (its GDS has another
checksum and was not compared further), and the top's global route repeats ``flow5_keep`` exactly
(757,296 um, no overflow, setup -287.02 ps, hold -87.95 ps, TNS -28,772 ps, 3,447
hold buffers after the tree), though ``flow5`` placed on 8 threads and this run on 4.
The detailed route, fill, GDS, views and the sign-off steps of ``make signoff`` were
not run from this clone: its detailed route would repeat that of ``flow5``, which
had not converged (below).

Reading the Makefile for the second stage showed a fault: ``tile-routed-views``
copied equal views over the old ones, ORFS takes the views' dates as inputs of the
top's synthesis, and a second ``make`` would have sent the top back to synthesis. Since 96372af it
copies only the view files whose content changed.

Trial: wider global-route adjustments on the lower layers (not kept)
--------------------------------------------------------------------

The detailed route of ``flow5`` converges slowly. Its DRC report after the fifth pass
(``5_route_drc.rpt-5.rpt``, 6,165 violations) puts them in the strip (y = 85 to 95
um) and mostly at x = 120 to 160 um, the loop core region's west part and the strip
just west of it, where the global route had its last overflow after 30 iterations:
2,573 end-of-line keep-outs, 1,844 shorts (934 on M2) and 591 spacing misses, on M2
to M4. The global route there used the lower layers' adjustments of 0.12 on M2 and
M3 and 0.08 on M4 and M5, set to clear its overflow, which may promise the detailed
router more than it can use. ``flowF`` routed ``flow5``'s tree database again with
0.15 on M2 to M5 (M6 and M7 at 0, 50 iterations, 5 threads) and then ran five
detailed-route passes (``DETAILED_ROUTE_END_ITERATION``, 5 threads):

.. list-table::
   :header-rows: 1

   * - route
     - global route
     - detailed route, violations after passes 0 to 4
   * - ``flow5`` (M2-M3 0.12, M4-M5 0.08)
     - no overflow after about 30 iterations; 757,296 um; setup -287.0 ps, hold
       -88.0 ps, TNS -28,772 ps
     - 25,197 / 15,105 / 14,253 / 8,367 / 7,080
   * - ``flowF`` (M2-M5 0.15)
     - 198 congested gcells at iteration 10, 21 at 20, no overflow after 22;
       760,372 um; setup -500.2 ps, hold -105.0 ps, TNS -49,877 ps
     - 21,016 / 11,150 / 10,813 / 5,344 / 4,200

The detailed route converges about 40% faster, but the global route's timing is 213
ps worse at SS: with fewer tracks on the lower layers more of the strip's nets go up
and over the tiles. Neither settles the strip's shortage of horizontal tracks, and
the committed adjustments stay.

The new floorplan to GDS (``flow5``, detailed route cut short)
--------------------------------------------------------------

The detailed route of ``flow5``'s global route (``flow5_keep``) ran again from the
start on 10 threads and was stopped after eleven passes at 23:50 (25,197 / 15,105 /
14,253 / 8,367 / 7,080 / 6,165 / 5,620 / 5,325 / 4,940 / 4,680 / 4,075), still losing
5 to 13% a pass: at that rate it would not have ended within the session. It was run
once more on 9 threads with the passes limited to nine (ORFS's
``DETAILED_ROUTE_END_ITERATION = 8``, 96 minutes), which writes the routed database
with its violations left, and then through fill, the final report and the GDS merge
(ORFS's stage targets ``do-5_2_route`` to ``do-gds`` called on ``build/flow5``, which
skip its date checks; 7 minutes after the route). This gives a layout
of the new floorplan that is routed but not clean, so that the whole sign-off can
judge the grid, the rails and the rest; it goes against the rule of routing in detail
only to a clean result, and is listed as such.

The detailed route left 4,940 violations (the same nine figures as the first run, so
the router repeats itself at 9 and 10 threads): 4,926 of them in the strip (y = 84 to
96 um), 3,949 at x = 120 to 160 um; 2,041 end-of-line keep-outs, 1,585 shorts, 443
spacing, 430 end-of-line spacing and 305 cut spacing misses; 1,812 on M2, 1,435 on
M4, 822 on M3. No antenna violation. The flow's final report (``6_finish.rpt``, SS
setup and FF hold on the extracted layout)::

   wns max -392.19
   tns max -77696.32
   worst hold -95.97 ps
   max slew violation count 1144
   max cap violation count 7
   Design area 58705 um^2 92% utilization

``runs/iqc_top_routed.png`` (``make top-image``) now shows this layout: the top's M6
and M7 over the tiles, densest over the two western columns of tiles, where the
strip's nets detour.

Whole sign-off of the new floorplan
-----------------------------------

``signoff run`` judged this layout whole, with ``--record`` (excerpt in
``runs/signoff_top.rst``): SIGNOFF FAIL, 22 groups pass. The floorplan changes did
what they were made for: the IR drop fell from 37.2% (VSS) and 7.4% (VDD) to 6.36% and
5.30% (still over 2.5%), no rail shorts with the tiles are left, and the 3,625 V6
misses of the grid's stacks are gone. The unfinished detailed route brings its own
misses: 4,877 router violations, 594 deck markers and 163 LVS shorts, all in the
strip. Every miss has its row in ``signoff/pending``.

What the runs of this record point to
-------------------------------------

* The strip needs more horizontal tracks within M2 to M7, or its buses fewer wires. M8
  proved the point and is ruled out by the specification. A taller strip is the direct
  way, but global placement diverges on it in every form tried (here and in
  ``runs/flow_top_route.rst``); the cause inside the placer is the next thing to find.
* The loop budget has three cycles to spare (15 of 18). A register stage between the
  first reduction level and the final reduction would take the worst paths (half the
  strip's length and an adder in one cycle) apart, at the cost of one cycle of loop
  latency and a change to the model, the specification and the bench. That is an RTL
  change after freeze, and needs this record as its reason.
* Lower-layer adjustments trade detailed-route convergence against global-route timing
  and are no fix on their own.
* ``make signoff`` reproduced the top's global route exactly from a clean checkout; its
  detailed route would repeat ``flow5``'s and was not run to the end.
