Top outline with a 7.56 um strip
================================

The top starts at 51.5% of its rows with the 9.72 um strip (Floorplan and outline
budget), below the 54% that the outline is to be derived from. The strip height
moves in steps of 2.16 um, so the next smaller strip, 7.56 um, was placed as a
trial (``flow_top_strip756``) with everything else as in commit bc4551b: the die
2.16 um lower (360.288 x 178.2 um, 2.02 to 1), the same loop core region and the
same stitched scan chains, four threads.

The strip then has 2,353 um2 of rows between the tiles, and the top's rows total
4,821 um2, so the scan netlist (2,880 um2) starts at 59.7%. The floorplan check reads
62.9% once the port buffers are placed::

   PASS  top utilization 62.9% of 4821 um2 (planned 51.5% at the scan netlist, 50 to 70% placed)
   PASS  die 360.3 by 178.2 um, 2.02 to 1

Global placement did not converge. Its overflow fell to about 7% and then rose again
while the wire length grew::

   [INFO GPL-0042] Number of overflowed tiles: 14502 (7.35%)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
   relative to minimum,and the HPWL has significantly worsened.

The loop core region takes 843 um2 at 70% in the middle of the strip, and with the
strip 22% lower the rest of the strip's logic has no room beside it. The trial was
not taken further.

.. list-table::
   :header-rows: 1

   * - strip (um)
     - start
     - placed result
     - record
   * - 5.4
     - 57.5%
     - -109.6 ps, loop core pushed into the west column
     - ``runs/flow_top_outline.rst``
   * - 7.56
     - 59.7%
     - global placement diverged
     - this record
   * - 9.72
     - 51.5%
     - +29.2 ps, TNS 0
     - ``runs/flow_top_outline.rst``

No strip height gives 54%: the heights that start above 54% do not place, and the
one that places starts at 51.5%. The top therefore stays at 51.5%, and the target is
listed as missed in the README with these three runs.
