Floorplan check on a broken tile
================================

``scripts/check_floorplan.tcl`` holds a placed database and its level's flow settings
to the floorplan and scan targets. To show that it fails, ``make
check-floorplan-fails`` writes a copy of the placed tile with ``clk`` moved to the
west edge and ``nbr_out[0]`` moved up the east edge (``scripts/break_floorplan.tcl``),
and runs the check on it. The target passes only if the check fails:

::

   FAIL  1 pins clk on the south edge, not: clk
   FAIL  80 neighbour bits at matching heights (1 off)
   FAIL  clk 37.59 um from the middle of the loop edge
   check_floorplan iqc_tile: 17 passed, 3 failed, 1 unchecked

On the real databases the check passes 20 items at each level. The scan chains stay
unchecked until they are stitched: the check then walks each chain from ``scan_in``
to ``scan_out`` through buffers and inverters and counts every flop once.
