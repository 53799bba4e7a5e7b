Tile routed to GDS
==================

``make tile-final`` takes the tile from the clock tree through global routing,
detailed routing, fill cells and the GDS merge on six threads. Signals route on M2
to M5 and the clock trunks on M4 and M5. The first run met timing at global route
and missed it after detailed routing. The second one, with a setup margin, met it,
and the third one added hold margin.

First run: the feedthrough loses 10 ps in detailed routing
---------------------------------------------------------

Global routing had no overflow and left 0.4 ps of setup slack at SS. After detailed
routing, the final report read -9.8 ps on six ``nbr_out`` slot-1 endpoints, -27.8 ps
in total:

::

   Startpoint: nbr_in[22] (input port clocked by clk)
   Endpoint: nbr_out[62] (output port clocked by clk)
     1    0.93   12.03    1.73  433.94 ^ nbr_in[22] (in)
     2   18.54  124.94   55.64  489.58 ^ input19/Y (BUFx2_ASAP7_75t_L)
                142.05   25.28  514.85 ^ output462/A (BUFx2_ASAP7_75t_L)
     1    4.23   33.72   49.57  564.43 ^ output462/Y (BUFx2_ASAP7_75t_L)
                                 -9.81   slack (VIOLATED)

Every failing path is a neighbour feedthrough. The input buffer drives the tile's own
register and a 75 um wire across the tile to the output buffer, which has 123 ps in
the budget. At global route the same path had 107 ps of slew on that wire and 20 ps
of wire delay, and the routed wire gave 125 ps and 25 ps. The register paths kept
their slack, so the loss is the estimate of one long, weakly driven wire.

Fix: ``SETUP_SLACK_MARGIN = 15`` in the tile's settings, which ORFS applies in the
repair after the tree and at global route. The second run repaired 21 endpoints at
global route (17 buffers sized up, 4 swapped to SLVT) and kept 14.9 ps at SS there.

Second run
----------

::

   [INFO GRT-0096] Final congestion report:
   Total           707836        199962           28.25%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 7.38

The worst path is still a feedthrough (``nbr_in[27]`` to ``nbr_out[67]``), now with
an SLVT input buffer and 100 ps of slew. Detailed routing took 10 minutes, the whole
flow from synthesis 19 minutes. The whole sign-off run on it failed only ``equiv``
and ``record`` (see below), but its hold slack was 3.4 ps at FF, on ``tap_coef`` to
``coef`` paths:

::

   clkbuf_leaf_145_clk_regs/Y ... 0.0994 ^ coef[52]$_DFF_P_/CLK
                             0.0000    0.0994 v input external delay
                             0.0020    0.1224   library hold time
                                       0.0034   slack (MET)

Sign-off takes the register nearest the mean arrival at each corner as the port
reference (``coef[52]`` here), and our own one-corner session had read 7.4 ps with
another one. That leaves too little for the 4 to 6 ps that a block loses in the
top's flat timing.

Third run: more hold margin
---------------------------

``HOLD_SLACK_MARGIN = 15`` for the tile, up from the shared 10. The tree stage was
rerun from the same placement. It inserted 888 hold buffers in place of 519, and
global routing 30 more. Global routing had no overflow (28.4% usage) and 14.9 ps
of setup slack, and detailed routing ended with no violation:

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 116105 um.
   Total number of vias = 270614.
   Design area 3770 um^2 63% utilization.

Slack of the routed runs. Runs 1 and 2 are from ``make tile-corner-report`` (one
corner a session, func mode), run 3 is sign-off's own timing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - setup WNS at SS (ps)
     - -9.8
     - 7.4
     - 10.3
   * - setup TNS at SS (ps)
     - -27.8
     - 0
     - 0
   * - setup WNS at FF (ps)
     - 47.5
     - 56.8
     - 54.8
   * - hold WNS at SS (ps)
     - 17.3
     - 17.4
     - 20.0
   * - hold WNS at TT (ps)
     - 9.7
     - 11.0
     - 13.7
   * - hold WNS at FF (ps)
     - 6.4
     - 7.4 (sign-off 3.4)
     - 7.1
   * - global-route overflow
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - cells (taps and fill aside)
     - 30,099
     - 30,100
     - 30,482

Clock tree of run 2, routed, from ``make tile-corner-report``:

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion (ps)
     - spread at the flops (ps)
     - signoff's mean arrival (ps)
     - worst slew at a flop (ps)
     - worst slew in the tree (ps)
   * - SS
     - 193.4
     - 12.1
     - 179.8
     - 22.1
     - 39.2
   * - TT
     - 142.8
     - 12.7
     - 133.1
     - 16.2
     - 31.2
   * - FF
     - 114.3
     - 12.9
     - 106.7
     - 13.9
     - 28.9

The third run kept the same tree. Sign-off reads mean arrivals of 180.9 ps at SS,
133.9 ps at TT and 107.4 ps at FF, 13.1 ps of clock skew, 7.1 ps of port skew and
15.8 ps of clock slew at TT. The top balances its own tree to these arrivals, and
the timing views carry them, since they are written with the clock propagated and
the source latency at 0.

Views
-----

``make tile-routed-views`` writes the LEF and the Liberty views at slow, typical and
fast from ``6_final.odb`` and ``6_final.spef``, one corner a session and without a
driving cell on ``clk``. The clock-to-output of ``grd_valid`` at the smallest load
is 301 ps at SS, 218 ps at TT and 170 ps at FF. The views are copied into the top's
view folder only after all three corners are written.

Sign-off
--------

``signoff run signoff/iqc_tile.toml -j 6`` on the third run took 7 minutes:

::

   FAIL  equiv        3 of 5 items passed, 44 s
         fail outputs: 2 of 249 outputs differ from the synthesised netlist: scan_out[0], scan_out[1]
         fail registers: 1929 of 1929 registers' next states differ from the synthesised netlist: adapt, coef[0], ...
   PASS  slack        30 of 30 items passed, 65 s
   PASS  clocks       10 of 10 items passed, 197 s
   PASS  drc          3 of 3 items passed, 414 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for iqc_tile: run once with --record, and commit it
   figures: ... cell_area_um2=3743.2 wire_length_um=1.1611e+05 power_mw=19.096 period_ns=0.909
            setup_slack_ns=0.010262 hold_slack_ns=0.007069 ...
   SIGNOFF FAIL iqc_tile (not signed off): 25 passed; failed: equiv, record; not applicable:
            frozen, macros, antenna, rebuilt, levels, goals, faults

The other 23 checks passed, among them placement, routing, lvs, drc (36 of the 72
windows, 8,788 markers in rules that stock blocks break too), ir, power, electrical
and gatesim. Two failures remain, and neither is a fault of the layout:

- ``equiv`` compares the final netlist with ``1_2_yosys.v``, in which every SI pin
  still sits on ``scan_en`` and ``scan_out`` is tied low. The chains are now stitched
  after global placement, so the ``[[inserted]]`` entry of the sign-off configuration
  needs ``stage = "layout"`` in place of ``"synthesis"``. Equivalence is then judged
  with ``scan_en`` at 0 and the scan outputs left out, as ``rtl`` already does (it
  passed).
- ``record`` needs a row for ``iqc_tile`` in ``runs/signoff.csv``, written by a run
  with ``--record``.

``make ci-flow`` still passes with the stitching hook, in a build folder of its
own and from a clean start, in 3 min 5 s. Its floorplan check now finds the chains:

::

   PASS  2 scan chains from scan_in to scan_out through 1929 of 1929 flops

Not checked here: a shift simulation through both chains (chain 1 returns its
pattern inverted), and the top's flat timing with these views.

.. image:: iqc_tile_routed.png
