Top scan chains and clock tree
==============================

The top was placed again with its chains stitched after global placement
(``flow/scripts/top_scan_stitch.tcl``) and then taken through the clock tree and
the repair after it, on eight threads. The stitch reports::

   [INFO FLW-0963] Stitched 2963 clk and 267 apb_pclk scan registers of the top into
   8 segments of 404, 404, 403, 404, 404, 404, 403, 404 registers, the APB segment
   behind scan_lockup_7.

``scripts/check_chains.tcl`` walks all eight chains through the tiles and the latch
and passes on the placed and on the clock-tree database. ``make top-chain-check-fails``
breaks one link and must fail.

SRAM clocks
-----------

The tree builder balances each tile's ``clk`` pin to the insertion delay of the
tile's view, and put the SRAMs on the same macro tree. They come off during the
build and are joined to the register tree afterwards. Where they join decides how
much hold repair the SRAMs' 50 ps input hold takes, because their pin channels are
narrow.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock (SS, ps)
     - registers (ps)
     - hold buffers
     - result
   * - ``flow_top_cts_leaf``: on the nearest register leaf
     - 580 (capture), 507 (history)
     - 443 to 497
     - 5,090
     - RSZ-0060, buffer limit reached, hold -36.9 ps on ``wd_in``
   * - ``flow_top_cts_above``: own buffer two levels above the leaf
     - 478, 443
     - 443 to 497
     - 4,058
     - DPL-0036 on 17 hold buffers
   * - ``flow_top_cts_early``: tapped to arrive 100 ps early, repeaters every 40 um
     - 410, 384
     - 443 to 501
     - 2,843
     - DPL-0036 on 9 hold buffers in the east TX column
   * - ``flow_top_cts``: the same, legalizer allowed 150 rows
     - 410, 384
     - 443 to 501
     - 2,843
     - passes

The first run hung each SRAM on a leaf 63 um away, and the wire and the 25 fF pin put
it 100 ps behind the registers that drive its inputs. In the third run each SRAM is
tapped at the level of the register tree that brings it about 100 ps ahead of the
registers beside it, through a BUFx12 beside that branch and repeaters every 40 um.
The SRAMs then hardly need hold buffers, and the SRAM setup paths still have over
600 ps to spare.

East TX column
--------------

The remaining hold buffers are mostly on the ports: 771 of them sit east of x = 345 um
on ``tx_in`` and 1,223 west of x = 44 um on ``adc_data`` and the APB bus. The port
registers are clocked up to 50 ps after the mean arrival, and the 5% derates on the
470 ps tree take another 45 ps from every port path, so each ``tx_in`` bit needs
about six buffers. They crowd the 2.7 um column beside the pins, whose rows end 107
rows above the strip, and the legalizer's default of 100 rows could not reach the
strip's free rows::

   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [INFO DPL-0035]  hold8897
   ...
   [ERROR DPL-0036] Detailed placement failed.

The repair stage now legalizes with ``-max_displacement {500 150}``, and the failing
cells land at the strip's east end.

Result
------

After repair, with the mode SDC read as sign-off reads it (``scan_en`` held at 0) and
placement estimates at SS, the worst setup slack is +2.1 ps (``u_reduce.steps[204]``)
and the worst hold slack +17.5 ps. The flow's own report shows -28.1 ps setup on the
history clock gate's ``SE`` pin, a path from ``scan_en`` that exists only while the
flow lifts its case analysis for hold repair of the shift paths.

.. list-table::
   :header-rows: 1

   * - clock arrival at SS (ps)
     - min
     - mean
     - max
   * - tiles' ``clk`` pins (view adds 149 to 171)
     - 292.6
     - 297.0
     - 299.2
   * - top's clk registers (sign-off's mean: 447.6)
     - 442.8
     -
     - 501.0
   * - capture RAMs, history RAM
     - 410.0
     -
     - 383.7
   * - APB registers
     - 206.1
     - 218.9
     - 225.9

The capture RAMs' registers arrive at 480 to 492 ps, so the RAMs lead them by about
75 ps, and the history RAM leads its registers (443 to 496 ps) by 60 to 110 ps.

Not run here: routing, extraction, sign-off timing. The SRAM timing rests on the
typical fakeram views and is an estimate.
