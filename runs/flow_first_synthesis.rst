First synthesis of both levels
==============================

Both levels were synthesized at full size with the flow's settings (``make
tile-synth``, ``make top-synth``): LVT first and SLVT, the slow corner, an empty
adder map, ``-noabc`` in Yosys's own pass and ABC's delay-oriented script at 909 ps.
The counts come from ``scripts/count_cells.py`` on ``1_2_yosys.v``, buffers and tie
cells aside, as the sign-off ``size`` figure counts them. The top's count is its own
logic: the tiles and the SRAMs are black boxes there.

.. list-table::
   :header-rows: 1

   * - level
     - ``TAPS``
     - RTL commit
     - logic cells
     - all cells
     - flip-flops
     - SLVT
     - estimate
   * - ``iqc_tile``
     - 4
     - f313d31
     - 35,492
     - 36,769
     - 2,429
     - 19.4%
     - 27,000
   * - ``iqc_top``
     - 4
     - before d28adb9
     - 22,451
     - 23,257
     - 3,700
     - 8.9%
     - 18,000
   * - ``iqc_tile``
     - 3
     - after d28adb9
     - 28,140
     - 29,137
     - 1,929
     - 22.3%
     - 27,000
   * - ``iqc_top``
     - 3
     - after d28adb9
     - 18,893
     - 19,589
     - 3,124
     - 10.3%
     - 18,000

At four taps the whole block comes to 8 x 35,492 + 22,451 = 306,000 logic cells,
against 234,000 estimated. The tile is 31% over its estimate and the top 25%. Both
stay within the locked limits (54,000 and 36,000) and within 1.5 times the plan.
At three taps the block comes to 244,000. The earlier TAPS = 4 tile count of 36,231
was taken on a working copy of the tile RTL before it was committed and is not used.

The synthesized cell area at three taps is 3,471 um2 for the tile (3,612 um2 with
scan flip-flops) and 2,750 um2 with scan for the top's own logic. These figures set
the outline in the plan's section on the floorplan and outline budget.

After the reduction change (commit 255881f), the top's own logic synthesizes to
19,843 logic cells (20,519 in all, 3,230 flip-flops, 10.7% SLVT), and the tile, whose
RTL last changed in commit 02236a5, to 28,140; both counts are from
``scripts/count_cells.py`` on the netlists that the placed runs of commit 6b2132b and
9605ccb used.
