Top outline with a 9.72 um strip
================================

The top had missed placed timing by 110 ps (run ``flow_top_reduce_shift``). Its
worst paths ended at the final reduction's registers, and their logic ran from the
strip to the east margin and back to the west column. With the 5.4 um strip full,
the placer had put the loop core into the free rows of the west column and the east
margin. The outline below was derived for the plan (Floorplan and outline budget)
and placed with the flow's settings otherwise unchanged: timing- and
routability-driven global placement at a density of 0.75, setup repair after
detailed placement, six threads.

Strip, pin channels and east margin
-----------------------------------

The first run (``flow_top_strip_keepout``) changed the outline in one step:

* the strip from 5.4 to 9.72 um (36 rows, 3,025 um2 between the tiles),
* the capture RAMs' shared pin channel from 7.02 to 5.724 um, sized to its 1,380
  hold buffers at 55% of the places, which narrows the west column to 42.552 um,
* the east margin from 6.48 to 4.32 um, with its rows beside the tiles cut away but
  for a 2.7 by 35.1 um column at the core's edge above the strip,
* the east TX stage fixed in that column, one flip-flop a row.

The top starts at 51.5% of 5,594 um2 of rows. Timing closed to within a few
picoseconds, but the loop core still sat in the west column, now at the strip's
mouth, so the loop paths crossed the die once instead of twice:

::

   worst slack max -7.29
   tns max -43.90
   u_tap_acc       433 flops  x median  29.5   y median 81.3
   u_reduce.steps  252 flops  x median  33.6   y median 86.4
   u_loop_filter    72 flops  x median  29.4   y median 52.6

The loop core's nets to the tiles span the strip wherever their driver stands, so
only its two-pin nets to the settings copies in the west column steer it. It needs a
region to stay at the strip centre. Getting that region through placement took three
runs (see the record of the loop core region). The west TX stage, left free here,
landed at the west edge by itself, and the final runs fix it there as the east
stage.

Final outline
-------------

The final run (``flow_top_outline``) adds the loop core region, released before
legalization, and fixes the west TX stage beside ``tx_out``. The tile's views were
renewed from its routed database between the runs, so the last two rows of the table
below use them. Its worst paths are the step registers of the final reduction:

::

   worst slack max 30.20
   tns max 0.00
   u_reduce.gen_sum[8].part[43]$_DFF_P_   (286.4, 94.5)
   _23471_/Y     XNOR2x1     283.4        (275.6, 92.9)
   place5983/Y   BUFx5       414.0        (146.9, 92.9)
   _23472_/Y     INVx1       477.9        ( 36.6, 92.9)
   _27316_/Y     AOI21x1     760.6        ( 34.3, 90.7)
   u_reduce.steps[204]$_DFF_P_/D  813.7   (120.4, 91.0)   slack 30.20

The accumulators, the coefficient register, the loop filter and the NCO sit in the
middle of the strip (accumulator x median 166 um). The step adders still lean west
to the strip's mouth beside the settings copies, and the worst path crosses 250 um of
strip to them and 85 um back. It meets timing, but the four pair sums are not
added at the strip centre as the specification describes. A trial that put the step
adders into the region as well (540 um2 more) missed by 106 ps, so they stay free
(see the record of the loop core region).

The same commit placed again once the tile's views had been renewed a second time
(``flow_top_outline_views``) gives a worst slack of +29.2 ps and no negative slack,
on the same path (``u_reduce.steps[204]``, 814.96 ps against 844.13 ps required).
The step registers sit at a median x of 68 um there.

No slew or capacitance limit is broken at SS in the final run. The top ends at 55.6%
of its rows (3,110 um2, 22,930 cells) and 7.3% SLVT. ``check_floorplan`` passes 22
items and leaves the scan chains unchecked, since they are not stitched:

::

   PASS  top utilization 55.6% of 5594 um2 (planned 51.5% at the scan netlist, 50 to 70% placed)
   PASS  die 360.3 by 180.4 um, 2.00 to 1
   PASS  9 keep-outs (channels and east margin, 2271 um2): 0.0 um2 of rows and 0 cells inside
   PASS  loop core: 895 registers, median x 161.8 um (middle third 147.4 to 251.1), 23 outside the strip
   PASS  258 TX flops fixed, east stage in the east margin and west stage in the west column

``make check-floorplan-fails-top`` breaks a copy of the placed top (a row across the
east keep-out, one east TX flip-flop moved to the strip) and passes because the check
fails on it with two items.

.. list-table::
   :header-rows: 1

   * - run
     - strip (um)
     - start
     - worst slack (ps)
     - TNS (ps)
   * - shift at the reduction (before)
     - 5.4
     - 57.5%
     - -109.6
     - -6,953
   * - 9.72 um strip, east keep-out, narrower capture channel
     - 9.72
     - 51.5%
     - -7.3
     - -43.9
   * - loop core region, step and gain registers without their logic
     - 9.72
     - 51.5%
     - -8.2
     - -19.3
   * - the same with the gains' logic in the region, routed tile views
     - 9.72
     - 51.5%
     - -39.2
     - -590
   * - step registers out of the region, both TX stages fixed
     - 9.72
     - 51.5%
     - +30.2
     - 0
   * - the same, tile views renewed again
     - 9.72
     - 51.5%
     - +29.2
     - 0

Fast corner of the SRAMs
------------------------

The fakeram views are typical only, and the flow read the same file for both
corners, so OpenSTA kept one copy:

::

   [WARNING STA-1140] .../lib/NLDM/fakeram_256x128.lib line 1, library fakeram_256x128 already exists.

The fast corner now reads a run-time copy of each view under the build folder with
the library renamed (``fakeram_256x128_fast``). The cells keep their names, so the
10% derate in the top's macro constraints applies to both copies. The final run
reports no STA-1140.

Not run: clock tree, hold, global and detailed routing, DRC. The SRAM timing rests on
the typical fakeram views, so the figures are estimates. The scan chains of the top
are not stitched yet.

.. image:: iqc_top_placed.png
