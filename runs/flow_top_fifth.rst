Top: the half-sum stage, the loop core's density and a stronger grid
=====================================================================

This record follows ``runs/flow_top_fourth.rst``. It covers the one RTL change since
freeze (a register stage between the pair and the final reductions), the placement
and global-route runs that judged it, where the routed top's timing now fails and
why, the strip's density, and a grid with wider M8 and M9 straps. Runs were made on
this machine in build folders of their own (``build/flowA`` to ``build/flowR``),
each from synthesis with the tile views of the routed tile.

Which paths the routed top of ``flow5`` misses
----------------------------------------------

``scripts/probes/path_groups.tcl`` groups every failing endpoint of ``flow5``'s final
database (6_final.odb with its SPEF, SS, the flow's SDC with ``scan_en`` free) by the
register groups at each end (worst slack and endpoint count)::

   u_reduce.steps     -> u_tap_acc.gen_acc     -392.2 ps    68
   u_settings.tap_load -> u_tap_acc.gen_acc    -342.4 ps   108
   u_tap_acc.tap_coef -> u_tile_3 / u_tile_4   -284.0 ps    56
   u_reduce.gen_sum   -> u_reduce.steps        -275.4 ps   166   (pair sums to final sums)
   u_feeder.eq_data   -> eq_data               -157.2 ps    20
   scan_en            -> (many)                -164.7 ps   487

The final reduction's adders sat at the strip's west end (x = 20 to 120 um), the
accumulators at x = 120 to 200 um, and the pair sums of the eastern pairs at x = 260
to 300 um, so a path from an eastern pair sum crossed some 200 um and a three-adder
tree in one cycle, and the step registers' outputs crossed 80 um more to the
accumulators, with slews of 400 to 1,000 ps on the detoured nets.

The half-sum stage (commit 5ff46df)
-----------------------------------

The architecture leaves three of the loop's 18 cycles spare for a product or repeater
stage that placement shows is needed. The pair sums are now added in two halves
(pairs 0 and 1, pairs 2 and 3) one edge before the final sum, so that the final
reduction is one add and the shift by ``mu``. The loop latency goes from 15 to 16
cycles; the model, the cases (``model/gen_cases.py``) and the specification (Reduction,
Loop latency) follow. ``signoff run --only lock,design,bench,coverage,mutants`` on the
top passes (the bench measures 8 symbols a cycle and a loop latency of 16), and the
tile is unchanged.

Placement variants
------------------

All from synthesis to the tree with the new RTL. The first figure is the flow's own
after the tree's repair (``4_1_cts.log``, placement estimate, SS, ``scan_en`` free);
the second comes from a probe that was not committed (the same database with the
platform's layer RC instead of the project's, ``scan_en`` paths left out), so the
two are not alike:

.. list-table::
   :header-rows: 1

   * - run
     - loop core region
     - worst setup (flow)
     - worst setup without scan_en
     - hold buffers
   * - ``flow5`` (RTL before the change, for reference)
     - 123.9 um at 70%, accumulators, loop filter, NCO, gains
     - -4.5 ps
     - -29.4 ps
     - 3,447
   * - ``flowA``
     - 174.0 um at 70%, with the step registers and their adders
     - -314.3 ps
     - -180.3 ps (step registers to accumulators)
     - 2,316
   * - ``flowB``
     - 127.6 um at 70%, with the load commands and the loop switch
     - -66.2 ps
     - -39.7 ps
     - 2,818
   * - ``flowC``, ``flowM``
     - 111.6 um at 80%, as ``flowB``
     - -115.4 ps
     - -59.3 ps
     - 2,623
   * - ``flowN``
     - 148.8 um at 60%, as ``flowB``
     - -61.7 ps
     - -97.3 ps
     - 2,907

With the step registers in the region (``flowA``) the region grew to half the strip
and the placer spread each accumulator's carry chain across it (one path went from x
= 295 to 162 to 111 and back to 280 um), so they stay out. ``flowM`` is ``flowC`` with
the new grid (below); its placement and tree give ``flowC``'s figures exactly (region,
worst slacks, hold buffers), and the databases were not compared further.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - congested gcells at iteration 10 / 20 / 30 / 40
     - end (50 iterations)
     - wire length
     - setup (SS)
     - hold
   * - ``flow5_keep`` (reference)
     - 199 / 7 / 1 / -
     - no overflow
     - 757,296 um
     - -287.0 ps
     - -88.0 ps
   * - ``flowB``
     - 1,541 / stopped
     - -
     - -
     - -
     - -
   * - ``flowN``
     - 897 / 676 / stopped
     - -
     - -
     - -
     - -
   * - ``flowR`` (``flow5``'s loop core region, 70%)
     - 1,217 / 989 / stopped
     - -
     - -
     - -
     - -
   * - ``flowC``
     - 295 / 10 / 9 / 7
     - overflow 40
     - 821,875 um
     - -800.4 ps
     - -58.0 ps
   * - ``flowM``
     - 290 / 23 / 10 / 15
     - overflow 33
     - 824,512 um
     - -405.3 ps
     - -50.9 ps

On ``flowM``'s global route (``5_1_grt_route_slow.spef``) the reduction no longer sets
the timing: no path from a tile or a pair sum into the reduction fails, the half sums'
phase error misses the loop gains by 89.2 ps (6 endpoints, against 98.8 ps from the
pair sums on ``flow5``), and the step registers to the accumulators fail by at most
83.1 ps (35 endpoints), against -392.2 ps on ``flow5``.
The worst groups are now::

   u_settings.loop_on  -> u_loop_filter.step   -395.7 ps   23
   u_tap_acc.tap_coef  -> u_tile_3 / u_tile_5  -364.3 ps   56
   u_tap_acc.gen_acc   -> u_tap_acc.gen_acc    -250.4 ps  117
   u_settings.kp       -> u_reduce.proportional -239.9 ps  21

Each has an x1 scan flip-flop driving a long, detoured net (the scan flip-flops are
kept from sizing), or a hold-buffer chain in a functional path: ``loop_on`` drives 88
um at 406 ps of slew, and an accumulator bit's output passes five hold buffers before
its adder. ``flowC`` and ``flowM``, with the same placement, differ by 395 ps at their worst
paths (-800.4 against -405.3 ps) and by 432 ps on the coefficient broadcast to tile 3,
which shows how much the route of a few long nets alone moves the figure.

The strip is too full
---------------------

``scripts/probes/strip_density.tcl`` sets the cell area in each 10 um of the strip's
rows (y = 84 to 96.5 um) against the rows' area, in percent. After the tree
(``4_cts.odb``)::

   x (um)    100  120  140  150  160  170  180  190  200  210  220  240  260  300  320
   flow5      84   73   97   96   98   94   92   93   89   91   85   86   67   58    1
   flowM      84   77   99   96   98   96   98   98   96   99   95   92   79   58    1
   flowN      94   98   97   96   97   95   92   90   90   97   53   99   25   74   36

Global placement leaves the loop core at 88 to 99% in ``flowM`` (57 to 91% in
``flowN``, x = 140 to 210 um), and the repair's long-wire buffers (about 300 um2 in the strip) and the
hold buffers fill the rest, so after the tree the core is 95 to 99% full in every
variant, while the strip's east end (x = 310 to 350 um) stays almost empty. The
detailed route's violations on ``flow5`` lay exactly there (x = 130 to 170 um, M2 to
M4). The plan expected the strip at 65% after placement; after the tree ``flowM``'s
strip is at 86% from x = 10 to 300 um (78% over its whole length).

``scripts/probes/strip_crossings.tcl`` counts the nets that must cross a vertical cut
of the die, by the register or port at their root. At x = 140 um, 2,062 nets cross on
``flow5`` and 1,919 on ``flowM``; besides the tiles' own gradient outputs and 635 to
699 nets of unnamed logic, the step registers (242 and 252), the tap settings copies
(129 and 144) and the TX bus (53 and 57) cross there.

Grid
----

The routed top of ``flow5`` dropped 6.36% on VSS (at the west capture RAM) and 5.30%
on VDD (in tile 4). ``scripts/probes/widen_straps.tcl`` widened the straps of a copy
of that database, and the ``ir`` group's own solver script was run again by hand on
each copy (a what-if, not a sign-off figure; the copies break the strap rules):

.. list-table::
   :header-rows: 1

   * - straps
     - VSS
     - VDD
   * - as routed (M8 0.8 um, M9 1.6 um at 10.8 um)
     - 6.36%
     - 5.30%
   * - M9 3.2 um
     - 5.32%
     - 4.30%
   * - M8 1.6 um
     - 5.37%
     - 4.91%
   * - M8 1.6 um and M9 3.2 um
     - 4.45%
     - 3.99%
   * - M8 2.2 um and M9 4.8 um
     - 3.94%
     - 3.55%

Even the last, beyond the deck's limits, leaves 3.9%. The solver's voltage file
gives each tile one node (on M1 at the tile's centre), and on every copy those nodes
drop 10 to 14 mV more than the strip's cells at the same x, while the strip's cells
reach 2.2% and the west column 2.8% on the widest straps. How the solver spreads a
tile's current over its pins was not read further. The deck caps M9 at 2
um and wants 1 um between straps whose edges are 1 um long or more, so the grid now has M8 and M9
straps of 1.6 um at 5.4 um (commit 2e93fba), close to the fourth row above, and the
bump feed points were written again for it (88 VDD and 76 VSS points).

The grid was checked without a routed top. ``flowMg`` is ``flowM``'s global-route
database taken straight to fill and GDS (no detailed route), and ``signoff run --only
grid,drc,macros,power,ir`` judged it (run at 2e93fba, ``build/signoff/iqc_top_flowMg``):
grid (7 of 7) and macros (15 of 15) pass, and the deck, on 141 of the die's 703
windows, finds no marker in a judged rule (36,435 stock markers, none on M8 or M9).
The drc group still fails there, but only because the pending row ``iqc_top:drc``
has nothing under it. Power and IR could not run there, since extraction finds no
routed net.

The static drop of the new grid was then measured on ``flowS``'s database after one
detailed-route pass (the sized placement of ``flowM`` with its signal wires, 39,717
router violations left): ``signoff run --only power,ir -D stage=5_2_route``, run at
0ec8cb3, ``build/signoff/iqc_top_flowS``::

   PASS  power        4 of 4 items passed, 80 s     (203.3 mW on the workload at TT)
   OPEN  ir           0 of 2 items passed, 134 s
           fail drop/VDD: 3.5911 % (at most 2.5), 25.1 mV at u_tile_0 (80.304, 137.16)
           fail drop/VSS: 3.8444 % (at most 2.5), 26.9 mV at u_tile_4 (318.408, 43.2)
           note: static, with ideal supplies: VDD at the 88 points of power.sources; VSS at the 76 points of power.sources

Against ``flow5``'s whole run (201.5 mW; VDD 5.30%, VSS 6.36%) the drop falls by a
third to two fifths, more than the what-if foretold, since each bump now feeds about
three straps. It still misses 2.5%, and both peaks now sit on tiles' solver nodes. The
wires of an unfinished route carry the signal loads here, so the figure is close to,
not the same as, that of a finished layout.

Sizing on the route's parasitics (commit 84507ae)
-------------------------------------------------

The flow keeps ``SDF*`` in its don't-use list from synthesis (the scan swap maps the
plain flip-flops to SDFH after synthesis), so no stage could size a scan flip-flop,
and on the route the worst paths start at an SDFHx1 driving a long net. A what-if on
``flowM``'s global route (sizing only, no buffers, on the route's SPEF, ``scan_en``
paths set false) took the worst setup from -395.7 ps to -41.2 ps with the SDFH drives
free, and only to -276.5 ps without them. The global-route stage now has a second
pass, ``size`` (``flow/scripts/top_global_route.tcl``, run by ``make top-grt`` after
the route): it reads the routed database with the route's SPEF, holds ``scan_en`` at 0
as sign-off's func mode does, frees the SDFH drives, sizes for setup without
buffering, and legalizes. On ``flowM``'s route (run ``flowS``, 4 threads, 6 minutes)::

   before:  worst setup -395.67 ps, TNS -339,520 ps (scan_en free)
   sizing:  420 endpoints, 452 cells resized (207 up, 245 to a faster threshold)
   legalization: mean displacement 0.1 um, largest 9.4 um
   after:   worst setup -0.05 ps, TNS -0.05 ps, hold -51.92 ps (scan_en at 0)

The sizes change only pins on the route, so the route's parasitics still hold for
them. The pass leaves 863 slew and capacitance misses (934 before) and the hold
misses as they were; both need buffers. Its first form wrote a database on which the
detailed route's check of the global routes (``grt::have_routes``) stopped on
``map::at``. Copies of the database that were only sized (the same 452 cells) or only
legalized passed that check, one that was both sized and legalized did not, and a
fresh ``pin_access`` before the write cures it (commit 92a67d6), as does an
incremental global route around the pass. A detailed route of
the sized database (``flowS``, 12 threads, passes limited to one) then started and
ran its first pass without error, but left 39,717 violations, against 30,576 after the
first pass on ``flowM``'s unsized database and 21,985 on ``flow5``'s. The same pass
wrapped in an incremental global route instead of the fresh pin access (``flowS3``,
not kept) was worse: 83,346 violations after the first pass, the changed nets being
routed again with the tiles on their own abstract, which hides most of M6 over them
from the global router (``runs/flow_top_route.rst``). The sized and moved cells cost
the detailed router more than their number suggests. Freeing the SDFH drives in the
repairs before the route, so that the route is planned around them, is the next thing
to try.

A second form with ``repair_design`` ahead of the sizing (``flowS2``, not kept)
inserted 96 buffers and resized 148 cells for slew, leaving 422 slew and capacitance
misses and the same setup (-0.06 ps), with 0.2 um of mean displacement. Its new nets
have no global route and no parasitics of their own, so its figures flatter it, and
the detailed route would need those nets routed first.

Detailed route of ``flowM`` (stopped)
-------------------------------------

The detailed route of ``flowM``'s global route (10 threads, passes limited to ten)
started at 05:16 and was stopped at 06:05 in its fourth pass, since it would not have
ended in time for a sign-off run in this session. It was converging more slowly than
``flow5``'s:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
   * - ``flowM``
     - 30,576
     - 23,485
     - 22,999
   * - ``flow5``
     - 21,985
     - 14,747
     - 14,056

So this session leaves no routed top of the current settings, and the whole sign-off
of ``flow5`` (commit 96372af, ``runs/signoff_top.rst``) stays the latest.

What failed or was not run
--------------------------

* No layout of the current RTL and settings reaches GDS with a detailed route; the
  routed top, its sign-off, flat timing and the scan shift simulation of the new
  layout were not run.
* The static drop of the new grid was measured on a layout with an unfinished detailed
  route only; the what-if above was run on widened copies of ``flow5`` with the ``ir``
  group's script, by hand.
* ``flowB`` and ``flowN`` were stopped during their global routes, and ``flowA``
  after its tree, so their routes were not compared.
* The detailed routes of ``flowS`` and ``flowS3`` ran one pass each, to see whether
  they start and how far they begin; neither was meant to finish.
* ``flowR`` (the new RTL with ``flow5``'s loop core region at 70% and the new grid)
  was stopped in its global route at 989 congested gcells after 20 iterations, so the
  half-sum stage was not judged on ``flow5``'s own settings.

What the runs of this record point to
-------------------------------------

* The half-sum stage did what it was for: on the global route the reduction's paths
  fail by 89 ps at most, against 392 ps. What was left came from long nets driven from x1 scan
  flip-flops (the coefficient broadcast, the loop switch, the gain settings), which no
  stage could size; the size pass meets setup on the global route's parasitics. The
  slew misses and hold are left, and the detailed route has to show that the route's
  parasitics hold.
* The strip is at 95 to 99% in the loop core after the tree, and 86% from x = 10 to
  300 um, against the plan's 65%. That is what the detailed router meets at x = 130
  to 220 um. The strip's rows must grow, or cells must leave it (the settings copies,
  the long-wire buffers), before the route can close; the east end (x = 310 to 350
  um) stays almost empty.
* The grid's drop is bounded by the bump pattern and by the solver's single node for
  each tile; the widest legal straps halve the gap at best.
