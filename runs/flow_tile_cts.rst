Tile scan chains, clock tree and repair
=======================================

``make tile-cts`` on the placed tile (``TAPS = 3``, six threads). Placement was run
again because the chains are now stitched right after global placement, by
``flow/scripts/scan_stitch.tcl`` in the ``POST_GLOBAL_PLACE_TCL`` hook.

Scan chains
-----------

The stitcher splits the 1,929 scan flops into two bands of equal count, south and
north, and orders each band as a serpentine of upright strips from west to east.
The strip width comes out near 3 um (``sqrt(3 A / n)``). Each SI pin moves from
``scan_en`` to the previous flop's ``QN``, ``scan_in[k]`` gets an input buffer, and
the tie cell on ``scan_out[k]`` is replaced by an output buffer. A chain that would
end on a synchronizer's first stage (a flop named ``meta``) has that flop moved one
place up. The tile has no synchronizer, so the rule did not fire.

``make tile-chain-check`` walks each chain from its port, through buffers and
inverters, and fails unless every scan flop is on exactly one chain and every SE pin
hangs on ``scan_en`` through buffers only. On the global-route database:

::

   chain 0: 964 flops, 964 inversions (scan_out = same as scan_in), 1446 um between flops, longest link 31.9 um
   chain 1: 965 flops, 965 inversions (scan_out = inverted scan_in), 1495 um between flops, longest link 28.4 um
   scan_en: 94 buffers, 1930 SE pins
   PASS: 2 scan chains through all 1929 scan flops

Because ``SDFH`` has ``QN`` only, a shift simulation must expect chain 1 to return
its pattern inverted and chain 0 to return it as sent.
``make tile-chain-check-fails`` puts one SI pin of chain 1 back on ``scan_en`` and
expects the check to fail, which it did:

::

   FAIL: chain 1: 0 loads after u_fir.g_part\[0\]...second\[11\]$_DFF_P_, expected one
   FAIL: 866 of 1929 scan flops are on no chain
   FAIL: scan chains, 2 faults

Clock tree
----------

The tree is built from the ``clk`` pin at the middle of the loop edge with
``BUFx12`` only, clock wires estimated on M5 (``set_wire_rc -clock -layer M5``, 19
ohm/um in place of the platform's 51) and the characterization capped at 60 ps of
slew (``configure_cts_characterization -max_slew``), which the flow also sets as the
clock-path transition limit. The builder made 166 leaf clusters of up to 15 flops,
four levels deep, and a separate two-level branch below the term clock gate (147
sinks). ``scripts/report_tile_corner.tcl`` reads one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion (ps)
     - spread at the flops (ps)
     - signoff's mean arrival (ps)
     - worst slew at a flop (ps)
     - worst slew in the tree (ps)
   * - SS
     - 207.4
     - 14.8
     - 193.4
     - 22.3
     - 43.7
   * - TT
     - 151.7
     - 13.0
     - 141.7
     - 16.1
     - 30.7
   * - FF
     - 120.4
     - 11.8
     - 112.7
     - 13.2
     - 25.2

The gated branch is balanced with the free one. ``report_clock_skew`` shows 142 ps
at SS only because it counts the clock gate's own CLK pin, which is clocked 91 ps
after the port and is checked as a gating endpoint, not as a register.

Repair after the tree
---------------------

``SKIP_CTS_REPAIR_TIMING = 1``, and ``flow/scripts/tile_post_cts.tcl`` sets
``::clock_tree_built``, sources the functional SDC again by ``IQC_TILE_SDC`` (so the
port budgets take a reference pin at the mean arrival), lifts the case analysis on
``scan_en`` again, repairs with a hold margin of 10 ps and legalizes. Before repair
the worst hold slack was -21.2 ps on 262 endpoints, nearly all of them ``coef`` and
``u_fir.tap_pairs`` registers behind ``tap_coef`` and ``nbr_in`` pins, whose minimum
input delay of 0 counts from the mean arrival while those flops are clocked up to
20 ps later. Shift paths from ``QN`` to the next SI were among them.

::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 262 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 519 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS at SS (ps)
     - 5.7
     - 3.9
   * - hold WNS at SS (ps)
     -
     - 24.4
   * - hold WNS at FF (ps)
     - -21.2
     - 10.0
   * - setup WNS at FF (ps)
     -
     - 56.1
   * - TNS (ps)
     - 0
     - 0
   * - design area (um2)
     - 3,703
     - 3,741

The figures after repair are from ``scripts/report_tile_corner.tcl`` in func mode on
``4_cts.odb`` with placement parasitics, one corner a session. They belong to the
first run, without a setup margin. The routed run record gives the second run, which
repaired to 15 ps of setup slack here.
