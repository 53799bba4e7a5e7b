Sizing parameter trial
======================

The tile was synthesized at ``TAPS`` 3, 4 and 5 with the flow's synthesis settings
(``make tile-synth`` on a copy of the tree with only ``iqc_pkg`` changed), and the
logic cells counted by ``scripts/count_cells.py`` on ``1_2_yosys.v``.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - logic cells
     - all cells
     - flip-flops
     - SLVT share
   * - 3
     - 27,981
     - not recorded
     - 1,929
     - 21.9%
   * - 4
     - 35,492
     - 36,769
     - 2,429
     - 19.4%
   * - 5
     - 46,786
     - not recorded
     - 2,939
     - 25.5%

Three taps come nearest the estimate of 27,000 a tile (3.6% over), so ``TAPS`` is
3. The top's own logic was synthesized only at four taps in this trial (22,451
logic cells, with the tile as a black box); its count at three taps comes from the
next top synthesis. The counts were taken at the commit before the change of
``TAPS`` (1f352a3 plus the flow settings then in the working tree).
