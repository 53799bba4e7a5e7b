Tile through detailed placement
===============================

``make tile-place`` at ``TAPS = 3`` on a 75.384 x 84.24 um die, 60.1% starting
utilization, six threads. Synthesis took 40 s, the floorplan stages 40 s and
placement about 2.5 minutes (global placement 75 s). The gate that CI runs, ``make
tile-check``, reads the global placement and passed:

::

   PASS: every SDC name matches
   PASS: no unconstrained endpoint
   PASS: 0 macros placed legally
   PASS: every supply pin is connected
   PASS: VDD grid reaches every instance
   PASS: VSS grid reaches every instance

From a clean build, ``make ci-flow`` (tile synthesis, floorplan and global placement,
this gate, ``check_floorplan`` and its broken-input run) took 2 min 49 s.

The first run of that gate failed with 1,914 unconnected supply pins. They belonged
to the port and timing buffers that placement adds after pdngen's ``global_connect``,
which ORFS connects only in a later stage. ``connect_supplies.tcl`` now applies the
stored rules after global and detailed placement.

Placed timing at SS, ideal clocks, with 5% derates and 27 ps of uncertainty
(``make report-tile``):

::

   worst slack max 5.90
   tns max 0.00
   nbr_out[56] (output)                  363.00  357.10    5.90 (MET)

The worst path is the neighbour feedthrough (``nbr_in`` slot 0 to ``nbr_out`` slot
1), which uses its 123 ps budget almost fully with an input and an output buffer.
The worst register-to-register path has 136 ps to spare (``u_fir.tap_pairs[43]`` to
the first compression stage of the FIR sum). No repair was run at placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps aside)
     - 29,185
   * - SLVT share
     - 22%
   * - utilization after placement
     - 60.1%
   * - ``check_floorplan``
     - 20 passed, 0 failed, chains unchecked (not stitched yet)

Not run: clock tree, hold, global route, DRC. The scan chains are not stitched, so
their check stands as unchecked.

.. image:: iqc_tile_placed.png
