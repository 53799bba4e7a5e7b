Top: scan_en's setup in the flow, and the current settings routed
================================================================

This record follows ``runs/flow_top_fifth.rst``. It covers a fault in the top's flow
constraints that had hidden every functional path from the repairs before routing,
the runs on the current settings that follow from it, and the taller strip's
placement. Runs were made on this machine in build folders of their own, each from
``flowM``'s synthesis (commit 2e93fba, the half-sum RTL) with the tile views of the
routed tile.

scan_en held every repair before routing
----------------------------------------

The flow lifts the case analysis on ``scan_en`` right after the SDC is read
(``flow/scripts/free_scan_enable.tcl``), so that its net is buffered and the shift
paths get hold repair. At the top, ``scan_en`` then stands as a plain input with
364 ps of input delay and 7,162 pins on its net, and its setup against ``clk``
(909 ps) failed at every stage. Each repair worked on it first and stopped there
(``flowM``, commit 2e93fba)::

   2_1_floorplan  repair_timing   WNS -8621.042 ps  6,617 endpoints  worst u_history.u_clock_gate.u_icg/SE
   3_5_place_dp   repair_timing   WNS   -66.238 ps  2,613 endpoints  worst u_tx_pipe.east[72]/SE
   4_1_cts        repair_timing   WNS  -223.082 ps  2,871 endpoints  worst u_settings.u_clock_gate.u_icg/SE
                  after           WNS  -115.36 ps, TNS -175,273 ps (2,623 hold buffers)

After the tree the setup repair ran 1,200 iterations with the ICG's SE pin as its
worst endpoint throughout, and ended with the same 2,871 failing endpoints (WNS
-113.4 ps) before hold repair. The timing-driven placement saw the same worst paths.
No mode of the design times that path: func holds ``scan_en`` at 0 and shift holds
it at 1, so sign-off never checks a ``scan_en`` transition against ``clk``. Freeing
the scan flip-flops' drives in the repair after the tree (a copy of the scripts,
``flowV``) changed nothing, since the repair never reached them. With the false path
below added to the repair after the tree on the same placement (``flowV2``), the repair
found no setup violation (+32.4 ps before hold repair, -73.2 ps after its 2,623 hold
buffers and legalization).

Since commit d367cc1 the top's flow adds ``set_false_path -setup -from [get_ports
scan_en]`` where it lifts the case analysis (``flow/scripts/top_free_scan_enable.tcl``,
at the floorplan and again after the tree), and hold on ``scan_en`` stays timed. The
repair after the tree may now size the scan flip-flops (``SDFH*``). ``flowX`` ran the
top again from the floorplan with these settings:

.. list-table::
   :header-rows: 1

   * - stage (SS, placement estimate)
     - ``flowM``
     - ``flowX``
   * - floorplan repair
     - -8,621 ps, 6,617 endpoints
     - no setup violation
   * - placement repair
     - -66.2 ps, 2,613 endpoints
     - no setup violation
   * - after the tree, before repair
     - setup -223.1 ps, hold -60.6 ps
     - setup +26.3 ps, hold -56.9 ps
   * - after the tree's repair
     - setup -115.4 ps (TNS -175,273 ps), hold +6.3 ps, 2,623 hold buffers
     - setup -4.2 ps (TNS -4.4 ps), hold +6.2 ps, 2,637 hold buffers

The placement itself hardly moved (HPWL 415,999 um against 417,759 um before
legalization): the route's detours, not the placement, set the routed top's timing,
and the estimate before routing does not see them.

Why global placement diverged on a taller strip
-----------------------------------------------

Every taller strip tried so far (11.88 um, and the bands of ``flowD``) failed in
global placement with ``GPL-0305``. A set of trials on ``flowM``'s synthesis (build
folders under ``build/s11/gpl``, 4 threads, stopped after detailed placement) found the
cause in the placer's bin grid, not in the strip. RePlAce sizes its grid from the
core's aspect ratio rounded down to a power of two. With the 9.72 um strip the core is
358.128 by 178.2 um (ratio 2.0097), and the grid is 512 by 256 bins of 0.699 by
0.696 um. With an 11.88 um strip the core is 358.128 by 180.36 um (ratio 1.986), the
ratio rounds to 1, and the grid becomes 512 by 512 bins of 0.699 by 0.352 um::

   [INFO GPL-0028] Bin count (X, Y):         512 ,    512
   [INFO GPL-0029] Bin size (W * H):       0.699 *  0.352 um

The current strip does not converge cleanly either. ``flowM``'s placement blew up at
iteration 420 and was saved only by the placer's revert to a snapshot::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.181225, HPWL increase: 32.0873%.
   [WARNING GPL-0999] Revert to iter:  400 overflow: 0.194 HPWL: 411976916

On the finer grid the blow-up comes earlier, at an overflow of 0.25 to 0.28, before the
revert is armed, so nothing is reverted. Between iterations 289 and 300, 86% of the
14,380 cells outside the loop core region moved by more than 10 um, 4,951 of them from
the strip onto tiles or SRAMs, and the overflow stayed near 0.9 until the step length
failed. Why the step grows so suddenly was not found.

.. list-table::
   :header-rows: 1

   * - trial
     - strip, die
     - setting
     - outcome
   * - t6
     - 11.88 um
     - the flow's
     - diverged at iteration 290 (overflow 0.265 to 0.611, HPWL +124%)
   * - t2
     - 11.88 um
     - no loop core region, not timing-driven
     - diverged at 1090
   * - t1, t7
     - 11.88 um
     - 256 or 128 bins
     - diverged at 300 or 400
   * - t9
     - 11.88 um
     - density 0.85
     - diverged at 290
   * - t12, t14, t17
     - 11.88 um
     - 64 bins (also not timing-driven, or without the region)
     - converged (overflow 0.098 to 0.100)
   * - t13
     - 9.72 um
     - 64 bins
     - converged, but 514,860 um after detailed placement against 427,620 um
   * - t16, t18
     - 11.88 um, die 362.988 um wide (core ratio 2.0006)
     - the flow's, and not timing-driven
     - converged cleanly at iteration 445 (overflow 0.0999), no revert; 0.4 um mean
       legalization displacement, 402,654 um after detailed placement

Earlier runs had blamed the timing-driven step (``runs/flow_top_fourth.rst``). Runs
``flowU`` (not timing-driven) and ``flowW`` (not routability-driven) diverged in the
same way, and trial t2 diverged with neither the region nor the timing-driven step.
A taller strip therefore needs the die widened with it, so that the core stays at
2:1 or just over. ``flowY`` takes that outline (11.88 um strip, die 362.988 by
182.52 um, the east margin 7.02 um) through the global route below.

The global routes of the two outlines
-------------------------------------

``flowX`` (9.72 um strip) and ``flowY`` (11.88 um strip, die 362.988 by 182.52 um) ran
from the floorplan to the global route with the flow of commit d367cc1, the outline
given on the command line for ``flowY`` (commit f275f9d makes it the flow's). Each
global route was followed by the size pass on its parasitics (func, ``scan_en`` at
0). Figures at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - ``flowM`` (2e93fba)
     - ``flowX``
     - ``flowY``
   * - setup after the tree (placement estimate)
     - -115.4 ps
     - -4.2 ps
     - +70.4 ps
   * - congested gcells after 10 iterations
     - 290
     - 194
     - 105
   * - iterations to no overflow
     - 33 left after 50
     - 33
     - 14
   * - wire length
     - 824,512 um
     - 781,387 um
     - 641,113 um
   * - M6 and M7 usage
     -
     - 27.4% and 17.7%
     - 21.9% and 11.1%
   * - setup on the route (the flow's SDC)
     - -405.3 ps
     - -383.6 ps (TNS -30,859 ps)
     - -46.3 ps (TNS -91.5 ps)
   * - setup after the size pass
     - -0.05 ps (``flowS``)
     - -7.4 ps, 400 cells resized
     - +3.2 ps, 5 cells resized
   * - hold on the route
     - -50.9 ps
     - -68.5 ps
     - -46.1 ps
   * - slew and capacitance lines after the size pass
     - 863
     - 537
     - 598

With the taller strip the router no longer sends the strip's buses over the tiles:
the wire length falls by 18% and M7, which carries the detours' vertical legs, by
36%. Setup on the route is 117 ps below the placement estimate after the tree,
against 379 ps on ``flowX``.

The slew and capacitance misses and hold are left for a repair after the route. The
top's ``scan_en`` tree, now built for slew alone, is up to 30 buffers deep (it was up
to 8 deep when the repairs chased its setup). The flow's own floorplan check walks at
most 16 buffers back from each SE pin and fails on it (2,154 pins on ``flowX``'s
placement, 963 on ``flowY``'s routed top). The walk was raised to 64 for a while and
then put back, since the bound is the check's, and the miss stands. The tree's delay
is timed by no mode, since both modes hold ``scan_en`` constant, and no run has
measured it.

Detailed routes
---------------

``flowY``'s sized global route was taken through the detailed route (14 threads,
capped at 15 passes, antenna repair skipped), fill and GDS. It converged far faster
than any route of the 9.72 um strip:

.. list-table::
   :header-rows: 1

   * - run
     - violations after each pass
   * - ``flow5`` (9.72 um strip, 19f55b8 settings)
     - 25,197, 14,747, 14,056 ... 4,877 after nine passes, cut there
   * - ``flowT`` (``flowS``'s sized route, 8 threads)
     - 44,075, 32,306, 31,494, stopped
   * - ``flowX`` (9.72 um strip, d367cc1)
     - 39,748, 29,227, 29,008, stopped
   * - ``flowY`` (11.88 um strip, f275f9d)
     - 17,263, 7,359, 6,859, 1,595, 960, 722, 652, 579, 460, 386, 286, 204, 199, 185,
       173 (83 minutes)

The 173 left lie in the strip at x = 130 to 164 um and y = 80 to 100 um, the loop
core region's west end, where the cells stand at 94 to 96% after the tree
(``scripts/probes/strip_density.tcl``)::

     66 violation type: Lef58EolKeepOut
     40 violation type: Short
     25 violation type: Metal Spacing
     16 violation type: Lef58SpacingEndOfLine
     15 violation type: Recheck
     10 violation type: Lef58CutSpacingTable

The flow's final report on this layout reads setup -81.6 ps (TNS -2.9 ns), 980 slew
and 4 capacitance misses. The route's detours still cost some 85 ps against the
size pass on the global route (+3.2 ps), and no repair runs after it. Its whole
sign-off is in ``runs/signoff_top.rst``.

Repairs after the global route (not kept, or not finished)
----------------------------------------------------------

``flowZ`` ran the flow's full repair on ``flowY``'s route (``IQC_GRT_REPAIR = 1``: the
route's parasitics on the tree's database, repair of slew, capacitance, setup and
hold, legalization and a new route). With the taller strip the legalizer now copes
(0.8 um mean displacement, HPWL +5%, against 3.6 um and +19% on the 9.72 um strip),
but the repair inserted 2,206 hold buffers on top of the tree's 2,574, and the new
route was 719,163 um long (641,113 before) with setup at -449.6 ps on it. It is not
kept, and the repair stays off.

``flowY2`` repairs hold only, on the global route and in the same session, with the
changed nets routed again incrementally (a copy of the route pass,
``build/s11/top_global_route_hold.tcl``), and then runs the size pass. The hold repair
inserted 29 buffers and resized cells, taking hold on the route from -44.8 ps to
-15.8 ps but setup from -46.3 ps to -159.5 ps; the size pass brought setup back to
+3.2 ps. Its detailed route (8 threads) fell from 23,341 to 3,190 violations in eight
passes (``flowY``: 17,263 to 579) and was stopped there, since it could not end within
the session; whether the hold repair survives the detailed route is not known.

Loop core fill on the taller strip (global route only)
------------------------------------------------------

The route's leftovers sit at the loop core region's west end, so ``flowY3`` ran
``flowY``'s flow from the floorplan with the region sized at 70% rather than 80%
(104.38 by 11.88 um). On the 9.72 um strip a lower fill had made the global route far
more congested; on the 11.88 um strip it does not:

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - ``flowY`` (80%)
     - ``flowY3`` (70%)
   * - setup and hold after the tree (placement estimate)
     - +70.4 ps, -2.2 ps
     - +59.1 ps, -0.2 ps
   * - congested gcells after 10 iterations
     - 105
     - 46
   * - iterations to no overflow, wire length
     - 14, 641,113 um
     - 14, 639,531 um
   * - setup on the route, after the size pass
     - -46.3 ps, +3.2 ps
     - -69.9 ps, +1.0 ps
   * - hold on the route
     - -46.1 ps
     - -35.9 ps
   * - slew and capacitance lines after the size pass
     - 598
     - 125

The strip's density after the tree still peaks at 94 to 96% at x = 150 to 170 um,
where the region's west edge meets the reduction's cells outside it, and falls to
71 to 87% across the rest of the core (86 to 96% over ``flowY``'s core, x = 150 to
240 um). Its detailed
route was not run in the session, so the flow keeps 80% until a route shows the
difference.

What is left open
-----------------

* The detailed route stops at its cap with 173 violations, all at the loop core
  region's west end, where the cells stand at 94 to 96% after the tree. A 70% region
  (``flowY3``) eased the global route and the slew misses but left that edge as full;
  its detailed route was not run.
* Setup misses by 81.6 ps on the coefficient broadcast and the ``eq_data`` outputs,
  hold by 61.6 ps at FF (the history RAM's data inputs and scan-in pins), and 980 pins
  miss the slew limit. Nothing repairs them after the global route yet: ``flowZ``'s
  repair broke the route, and ``flowY2``'s hold repair is not routed to the end.
* The top starts at 48.8%, not 54%.
* The antenna repair after the detailed route was skipped in these runs; the kit has
  no antenna rules for the sign-off command to check.
* The ``scan_en`` tree, built for slew alone since its setup left the repairs, is up
  to 30 buffers deep; the floorplan check fails on it (963 SE pins more than 16
  buffers from the port on ``flowY``), and its delay is checked by no mode. A bound on
  the tree (a maximum delay from ``scan_en``, or a tree built by the flow) is the
  fix to try.
