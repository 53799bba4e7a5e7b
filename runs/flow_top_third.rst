Top: supply rails, grid vias and the global route with clock nets
=================================================================

This record follows ``runs/flow_top_route.rst`` and ``runs/signoff_top.rst``. It
covers the changes made for the routed top's IR, rail-short and V6 misses, the
global route with the clock nets known to the router, and the repair at global
route. Runs of this record were made on this machine in build folders of their own
(``build/flow2``, ``flow3``, ``flow5``, ``flow6``, and a copy of the checkout for
``flow4``), so that the routed top of f708781 stayed in place for its whole sign-off
runs. ``flow5_keep`` is a second route in ``build/flow5``.

Strip edge rails
----------------

The strip's outermost row on each side is now cut along the tiles, in
``flow/scripts/top_macros.tcl``: one row of 0.27 um on each side, from the rows'
x halo (1.6 um) west of tile 0 to the same distance east of tile 3.
``scripts/probes/strip_rails.tcl`` on the new grid (``2_4_floorplan_pdn.odb``, with
``PROBE_Y`` set to the new edge heights) reads::

   VDD y=85.59: rails {{M2 1.08-359.208} {M1 1.08-359.208}}, 370 vias at x 1.09 1.51 ...
   VDD y=94.77: rails {{M2 1.08-359.208} {M1 1.08-359.208}}, 181 vias at x 1.09 19.54 44.71 ...

so the strip's edge rails now have vias along the whole strip (they had none over
156 um of the north edge). ``scripts/probes/rail_touch.tcl`` lists the top's M1 and
M2 rail pieces whose box touches or overlaps a macro. It finds 16 on the first routed
top (the rails at y = 85.32 and 95.04 um along all eight tiles, on M1 and M2). With the
cut between the tiles' outer edges only (``flow2``, ``flow4``) it still found 8: the
rails left in the west column and the east margin ended on the corners of tiles 0, 3,
4 and 7. With the cut reaching the rows' halo (``flow5``) it finds none.

The same probe showed that the rails of the west column next to the capture RAMs'
lower edge (y = 94.77 and 95.04 um) had vias only at x = 1.09 and 19.5 um: the core
grid drops no via inside the SRAMs' macro grid, whose halo was 1 um. This is where
the VDD peak of the first routed top sat (7.4% at x = 1.3, y = 94.77 um). With the
halo at 0.1 um, under the 0.24 um between the RAMs and the nearest rail, the probe
reads 205 vias on the VDD rail at 94.77 um and 32 on the VSS rail at 95.04 um,
among them x = 1.33, 6.73, 12.13, 17.53 in the west column, and 25 on each of the
rails above the history RAM (y = 48.06 and 48.33 um).

The check of the placed floorplan (``scripts/check_floorplan.tcl`` on the placed
database of ``flow2``) passes 23 of 23 and gives the top's placeable rows as
5,426 um2 (5,594 before); the top's own cells of the scan netlist (2,880 um2) start
at 53.1% of them (51.5% before).

V6 cut spacing of the grid
--------------------------

The whole sign-off of the first routed top found 3,625 V6 spacing misses in the
grid's M5 to M8 stacks (``runs/signoff_top.rst``). ``pdngen`` alone, run in a
scratch session on the tapcell database with each version of the grid script,
gave these closest cuts inside one via (measured over every multi-cut via)::

   committed script:                 V5 0.034 um, V6 0.034 um, V7 0.046 um
   -cut_pitch {0.078 0.078} on M5-M8: V5 0.046 um, V6 0.046 um, V7 0.046 um

The deck wants 0.045 um between V6 cuts. ``flow/scripts/top_pdn.tcl`` now gives both
M5 to M8 connections that cut pitch. The layout check of the next routed top is the
test of it.

Global route with the clock nets
--------------------------------

The global route now reads Liberty and the SDC. ``flow/scripts/top_pre_grt.tcl``
writes and reads Liberty copies of the tile's views under the name of the tile's
global-route abstract, so that the timing engine follows the master swap (without
them it stopped on a segmentation fault). The router then found the clock nets
(``GRT-0019 Found 359 clock nets``) and routes them on M4 to M7.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (SS)
     - after the tree's repair (SS, estimate)
     - global route
   * - ``flow2``
     - edge rows cut, RAM grid halo 0.1 um; 8 threads
     - +11.8 ps
     - setup -0.9 ps, hold +6.6 ps, 2,808 hold buffers
     - 50 gcells' overflow after 30 iterations (37 minutes), all at x = 135 to 138 um,
       the loop core region's west edge; setup -500.2 ps, hold -129.0 ps on the
       route's parasitics; 799,301 um of wire
   * - ``flow3``
     - as ``flow2``, and the loop core region sized on the rows left in the strip
       (131.2 um wide at x = 133.65 um instead of 123.9 um at 137.27 um); 6 threads
     - -134.5 ps (a scan_en path)
     - setup -108.1 ps, hold +6.3 ps
     - 2,791 congested gcells at the tenth iteration (``flow2``: 232), over
       x = 80 to 140 um; stopped
   * - ``flow4``
     - as ``flow2``, with the V6 cut pitch; 8 threads; M4 and M5 at a layer
       adjustment of 0.08 for the global route only
     - +11.8 ps
     - setup -0.9 ps, hold +6.6 ps
     - 224 congested gcells at the tenth iteration, 56 of overflow after 30; setup
       -551.6 ps, hold -149.1 ps on the route; its repair stopped on the SPEF file
       name (below)

``flow3`` was stopped and its change to the loop core region was not kept.

On ``flow2``'s route the worst setup path ran from ``u_reduce.gen_sum[9]`` to
``u_reduce.steps[227]``; a BUFx3 drove 52 fF (360 ps) and the NOR gate after it saw a
148 ps slew (281 ps). The route's 799,301 um of wire is 1.75 times the legalized
HPWL of the tree's database (457,519 um): the strip's buses climb over the tiles to
M6. The placement estimate does not see that, so the repairs before routing leave
these nets unbuffered.

Repair at global route
----------------------

The stock stage's repair takes the parasitics from the global route, and re-routes
every net it changes. On ``flow2`` repair_design got through about 1,000 of 29,233
nets a minute, and it was stopped after ten minutes. A first script of two sessions
(route, repair with the route's SPEF read back, legalize; then route again from
scratch) lost ``flow4``'s and ``flow5``'s first routes at the step that read the SPEF
back: ``estimate_parasitics -spef_file`` writes one file a corner
(``NAME_slow.spef``, ``NAME_fast.spef``), not the name it is given.

``flow/scripts/top_global_route.tcl`` is now one session: route; write the route's
parasitics and read them back onto every net, with the nets that the repair changes
estimated from their placement; repair_design and repair_timing; legalize; and
route the changed nets incrementally (``global_route -start_incremental`` before the
repair, ``-end_incremental`` after the legalizer).

``flow5`` (edge rows cut to the rows' halo; V6 cut pitch; the global route's own
layer adjustments; 8 threads to the tree, 12 for the global route):

.. list-table::
   :header-rows: 1

   * - step
     - setup (SS)
     - hold (FF)
     - notes
   * - placed (3_place)
     - +17.7 ps
     -
     - placement estimate, ideal clocks
   * - after the tree's repair
     - -4.5 ps
     - +6.6 ps
     - 3,447 hold buffers
   * - global route, 30 iterations (33 minutes)
     - -552.2 ps
     - -98.7 ps
     - overflow 12 (M2-M3 at 0.12, M4-M5 at 0.08, M6-M7 at 0); TNS -37.1 ns
   * - the route's SPEF read back
     - -547.8 ps
     - -99.3 ps
     - the read-back agrees with the route's own estimate
   * - after repair_design and repair_timing
     - -0.9 ps
     - +10.0 ps
     - 56 + 40 buffers, 158 resized, 2,416 hold buffers; changed nets on the
       placement estimate
   * - after legalization
     -
     -
     - average displacement 3.6 um, largest 116.5 um, HPWL +19%
       (465,276 to 553,462 um): the strip has no room for 2,400 more buffers

``flow5``'s incremental route of the 9,659 changed nets had not ended after 30
minutes and was stopped. ``flow6`` took the same sequence in separate sessions
(the committed passes ``route``, ``repair`` and ``final`` of
``flow/scripts/top_global_route.tcl``): the repair on ``flow5``'s 4_cts.odb with the
route's SPEF gave the same figures, and after legalization the placement estimate
read setup -438.8 ps and hold -2.8 ps. Its route was far more congested than the
first: 18,464 congested gcells at the fifth iteration and 6,031 at the tenth,
against 4,037 and 199 on the database before the repair. It was stopped.

So on this floorplan a repair at global route undoes itself: the strip has no room
for about 2,500 more buffers (2,416 of them hold buffers; the worst hold endpoints
were scan-in pins), and the legalizer spreads the strip's cells. The repair passes stay in the script behind
``IQC_GRT_REPAIR`` (off). What the next run needs is room in the strip or far
fewer hold buffers (the tree's skew between neighbouring flops), not another
setting of the repair.

Global route without repair, 50 iterations
-------------------------------------------

``flow5_keep`` routed ``flow5``'s tree database once more, without the repair and
with 50 congestion iterations, on four threads (a session with the same commands as
the committed ``route`` pass, whose ``GLOBAL_ROUTE_ARGS`` now give 50 iterations). It
took 43 minutes and ended without overflow (1 congested gcell at the thirtieth
iteration)::

   Total          4981343       1179530           23.68%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 757296 um
   worst slack max -287.02
   worst slack min -87.95
   tns max -28772.01

Detailed route of ``flow5_keep`` (stopped)
------------------------------------------

ORFS's detailed route (``do-5_2_route``, 14 threads, while CI ran beside it) started
from that global route. It fell far more slowly than the first routed top's
(16,389 after the first pass there, 1 at the end after 35 minutes)::

   0th iteration  25,197 violations  10 min 40 s
   1st iteration  15,105 violations  11 min 01 s
   2nd iteration  14,253 violations   6 min 06 s
   3rd iteration   8,367 violations
   4th iteration   7,080 violations

It was stopped in its fifth iteration at the session's end, before any DRC report
was written, so the kinds of violation were not read. Neither the fill, the final
report nor a sign-off run followed.

Sign-off on the unrouted database
---------------------------------

``signoff run signoff/iqc_top.toml --only ir,grid,macros,placement,power -D
stage=4_cts_flow5`` (``flow5``'s tree database copied beside the routed top's
results) passed placement, grid and macros. Power and IR did not run: the command
extracts the layout first and found no routed net. The IR fix is therefore read
from the grid alone (the probes above), not from a drop analysis.

ECO on the routed database (trial, not kept)
--------------------------------------------

A scripted ECO stage was tried on the first routed top (``5_route.odb`` of
``flow_top_route_second``, copied to a build folder of its own): extraction as in the
final report, every net annotated from that SPEF, repair with the placement
estimate for the nets the repair changes, legalization of new and resized cells
only, the touched nets' wires removed, an incremental global route and a detailed
route. Findings:

* The extracted timing in that session (setup -315.98 ps, hold -62.24 ps, TNS
  -55,287 ps) equals the sign-off command's figures for the same database.
* repair_design took 5 seconds (108 buffers, 81 resized cells) with the changed
  nets estimated from placement.
* With the tiles swapped to their global-route abstract after the parasitics were
  read, the repair stopped on EST-0104 (inconsistent parasitics state). With the
  swap and ``global_route -start_incremental`` first, repair_timing stopped after
  30 iterations on GRT-0703 (no segment of the routing connects to a pin
  position): the incremental router, started on a database that was read in,
  follows the repair's edits and did not find a pin on its loaded routes.

The stage was not kept. The repair runs at global route instead.
