Top through detailed placement
==============================

``make top-place`` with the placed tile's abstract and SS and FF timing views, the
three SRAMs and the outline of the plan (363.744 x 176.04 um, strip 5.4 um, east
margin 6.48 um, 54.9% starting utilization), six threads. Placement takes about four
minutes. ``check_floorplan`` passes all 20 of its checks at this level (tile order
and orientation, channel widths and keep-outs, SRAM orientation, pin edges, layers,
SLVT share of 6.3%); the chains are not stitched yet.

Scan enable
-----------

The second run (scan swap in Yosys) missed by 719 ps, and the slew report showed
``scan_en`` unbuffered:

::

   u_tap_acc.gen_acc[4].acc[6]$_SDFF_PP0_/SE  320.00 402887.62 -402567.62 (VIOLATED)

The functional SDC holds ``scan_en`` at 0 by case analysis, and ``repair_design``
leaves a constant net alone. ``free_scan_enable.tcl`` lifts the case analysis right
after the floorplan stage reads the SDC, so the flow builds the enable tree and will
give shift paths their hold repair; sign-off's modes still hold ``scan_en``.

The strip
---------

With the enable tree in place the worst path moved to the final reduction:

::

   u_reduce.pair_perr[39]$_DFF_P_/QN    (358.0,  16.2)
   wire10899/A                          (171.0,  85.3)
   _20227_/B                            ( 36.8,  11.3)
   _20280_/A                            (192.6,  85.6)
   u_reduce.perr[14]$_DFF_P_/D          ( 40.6,  13.8)   slack -744.69

The pair sum of lanes 3 and 4 sits at the east end as planned, but the final sum,
the tap accumulators, the loop filter and the settings copies all went to the west
column (median x of ``u_tap_acc`` registers 23 um, of ``u_reduce`` 277 um). The
5.4 um strip has 1,681 um2 of rows for about 1,600 um2 of strip logic, so the placer
used the free rows of the west column instead, and the loop paths cross the die
twice.

An inclusive region for the loop core at the strip centre (160 um wide) stopped
global placement with GPL-0305. The placer counted 1,638 um2 of fixed cells inside
the 864 um2 region and started from a negative utilization, with the region one row
clear of the tiles as well. The region was dropped.

A trial with a 9.72 um strip (core 178.2 um high, 44% starting utilization) brought
the worst slack to -110 ps. Its worst path is the tap accumulator update: the step
shift ``mu`` leaves ``u_settings.mu[0]`` in the west column, fans out to the 12
accumulators' shifters, and the shifted gradient returns to the accumulator through
a 24-bit subtract and the saturation, about 20 gates at SS in one cycle.

The plan's outline (54% and 2:1) was kept. The final run, with the east margin
widened from 5.94 to 6.48 um to bring the start from 56.0% to 54.9%, gives:

::

   worst slack max -407.75
   tns max -34593.10
   u_settings.mu[0]$_SDFF_PN0_/QN         76.5  ( 24.8, 78.0)
   _28180_/A2                            441.8  (358.9, 49.1)
   _28212_/A                             803.3  ( 13.8, 52.6)
   u_tap_acc.gen_acc[7].acc[1]$_SDFF_PP0_/D  1262.5  (1.2, 52.4)   slack -407.75

.. list-table::
   :header-rows: 1

   * - run
     - strip (um)
     - start
     - worst slack (ps)
     - TNS (ps)
   * - scan enable under case analysis
     - 5.4
     - 56.0%
     - -718.6
     - -61,488
   * - enable tree built
     - 5.4
     - 56.0%
     - -744.7
     - -16,313
   * - loop-core region
     - 5.4
     - 56.0%
     - GPL-0305
     -
   * - wider strip (trial)
     - 9.72
     - 44%
     - -110.0
     - -10,730
   * - final outline
     - 5.4
     - 54.9%
     - -407.8
     - -34,593
   * - shift at the reduction, setup repair
     - 5.4
     - 57.5%
     - -109.6
     - -6,953
   * - the same at a placement density of 0.9 (trial)
     - 5.4
     - 57.5%
     - -139.7
     - -5,237

At that point the top missed the placed target of about -45 ps for two causes. The outline
leaves the strip too thin for the loop core, which then lands in the west column.
The RTL path ``u_settings.mu`` to ``u_tap_acc.gen_acc[*].acc`` (edge a+15, cycle 12)
puts a barrel shift, a 24-bit subtract and a saturation in one cycle behind a
12-way fan-out of ``mu``; it misses by 110 ps even on the wider strip. Shifting the
reduced gradient by ``mu`` ahead of the final reduction register (edge a+14) would
take the shift out of the accumulator cycle without adding a loop stage, if that
cycle has room for it.

Shift at the reduction and setup repair
---------------------------------------

The RTL then applied the step shift and the loop gains where the final reduction
registers its sums (255881f), and the flow gained a setup repair after detailed
placement (``post_place.tcl``). The flow also stopped timing the free ``scan_en``
against ``apb_pclk`` at 909 ps: the first trial of the repair spent itself on the SE
pins of the APB flops (-811 ps, a path that is static in ``func`` and runs at 10 ns
with both clocks in ``shift``). The result:

::

   worst slack max -109.63
   tns max -6953.03
   u_reduce.gen_sum[4].part[5]$_DFF_P_/QN   40.4  ( 77.2,  89.6)
   _21674_/B                               278.0  (360.9, 118.8)
   _28012_/B                               634.7  (358.5, 141.5)
   u_reduce.steps[108]$_DFF_P_/D           954.2  ( 52.9,  87.5)   slack -109.63

The accumulator paths now meet timing. The worst paths end at the final reduction
registers (``u_reduce.steps``, ``proportional``, ``integral``, edge a+14). Their
logic still makes the trip to the east margin and back: the strip is full, the
margin has free rows beside the pair sum of lanes 3 and 4, and the loop core stays
in the west column. A denser placement (0.9 against 0.75) cut the total but not the worst path, so the
flow keeps 0.75. The extra logic raised the top's cell area to 2,878 um2, a 57.5%
start on the same outline.

Not run: clock tree, hold, global route, DRC. The SRAM timing rests on the typical
fakeram views (10% derate), so its figures are estimates; the fast corner reads the
same fakeram view (OpenSTA reports STA-1140 and keeps one copy).

.. image:: iqc_top_placed.png
