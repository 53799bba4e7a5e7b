Loop core region
================

With the 9.72 um strip the loop core still went to the west column, so it is held at
the strip centre by a placement region during global placement. Three runs found
what the region must look like.

Keep-outs counted inside the region
-----------------------------------

The first run with the region (``flow_top_region_blockages``) set global placement
on a negative density, as the region of the older 5.4 um outline had done:

::

   [INFO GPL-0015] Region area:                  1204.600 um^2
   [INFO GPL-0017] Fixed instances area:         2270.689 um^2
   [INFO GPL-0019] Utilization:                   -84.329 %
   [WARNING GPL-0302] Target density 0.7500 is too low for the available free area.
   Automatically adjusting to uniform density -0.8400.

The region lies inside the strip and touches no tile, yet 2,271 um2 of fixed area was
counted in it. That is exactly the area of the placement blockages: six channels of
3.24 by 84.24 um (1,637.6 um2, the figure that the old region reported) and the east
margin's keep-outs (633 um2). Global placement counts every blockage as fixed area
inside each region. In a scratch session on the same database, deleting the
blockages gave a fixed area of 0 and 75.9% in the region. We stopped the run once the
density penalty had grown past 1e22.

The keep-outs therefore became areas without rows. The channels lose their rows to
the tiles' halos already, and the east margin's rows are cut where they cross the
keep-out. The floorplan check now looks for rows and cells inside the keep-outs
instead of counting blockages.

Legalization
------------

Global placement then accepted the region (74.6% inside it), but detailed placement
failed (``flow_top_region_legalize``):

::

   [INFO DPL-0034] Detailed placement failed on the following 834 instances:
   [INFO DPL-0035]  u_reduce.gen_sum\[9\].part\[30\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

After global placement 1,117 cells outside the group (101 um2 of pair sums, feeders
and buffers) stood inside the 124 um region. The legalizer treats every region as
exclusive and may move a cell only 500 sites, so the cells near the region's middle
could not leave it. The region is meant to steer global placement only, so it is now
deleted before the resizing step, and legalization moves cells locally.

What goes into the region
-------------------------

The region first took the accumulators, the loop filter and the NCO with the gates
that feed their registers, and the final reduction's step and gain registers without
their logic. Placed from the same global placement (``flow_top_region_release``),
the worst paths ended at the gain registers, one long wire away from their logic,
which had drifted west with the pair phase-error registers:

::

   worst slack max -8.18
   tns max -19.29
   place6155/Y  BUFx10_ASAP7_75t_SL    761.9
   u_reduce.integral[12]$_DFF_P_/D     838.4   (wire 76.6 ps, slew 232.5)

Taking the gains' logic into the region (``flow_top_region_gains``) moved the same
fault to the step registers, which now sat inside the region while their adders
stood outside. That run also used the tile's new routed views:

::

   worst slack max -39.15
   tns max -590.08
   u_reduce.gen_sum[9].part[46]$_DFF_P_  (285.7, 88.8)
   wire5393/Y     BUFx6f     225.2       (109.6, 88.8)
   wire4116/Y     BUFx6f     878.4       (162.6, 89.6)
   u_reduce.steps[228]$_DFF_P_/D  886.7  (215.6, 89.6)   slack -39.15

So a register goes into the region with its logic or not at all. The final region
leaves the step registers out and holds 643 registers and 5,969 gates (843 um2) in
123.9 by 9.72 um. The top then meets timing with 30 ps to spare (see the record of
the top outline), but the step adders lean west to the strip's mouth.

A last trial (``flow_top_region_steps``) took the step registers and their adders
into the region as well, 895 registers and 10,451 gates (1,386 um2) at 80% in 178.3
by 9.72 um. Global placement saw 89% inside it, and the step paths from the pair sum
of lanes 0 and 7 missed by 106 ps through unrepaired small gates with slews near
190 ps:

::

   worst slack max -106.47
   tns max -2243.36
   _22087_/Y  XOR2x2_ASAP7_75t_L   slew 193.7   376.4
   u_reduce.steps[235]$_DFF_P_/D               950.3   slack -106.47

The trial was dropped. The step adders need room in the strip centre that the
region cannot give them without taking it from the pair sums of the middle tiles.

.. list-table::
   :header-rows: 1

   * - run
     - region holds
     - stage reached
     - worst slack (ps)
     - TNS (ps)
   * - region with blockages
     - core, step and gain registers
     - global placement, diverging
     -
     -
   * - keep-outs as cut rows
     - the same
     - detailed placement, DPL-0036
     -
     -
   * - region released before legalization
     - the same
     - detailed placement
     - -8.2
     - -19.3
   * - gains with their logic
     - core and gains with logic, step registers
     - detailed placement
     - -39.2
     - -590
   * - step registers left out
     - core and gains with logic
     - detailed placement
     - +30.2
     - 0
   * - step registers with their adders (trial)
     - all of the above and the step adders
     - detailed placement
     - -106.5
     - -2,243

Not run: clock tree, hold, routing, DRC for any of these.
