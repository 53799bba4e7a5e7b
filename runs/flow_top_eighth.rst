Top: SRAM clock chains, scan_en repeaters and the global route's size pass
=========================================================================

This record follows ``runs/flow_top_seventh.rst``. Runs were made on this machine in
build folders of their own, from ``flowM``'s synthesis (commit 2e93fba) and
``flowH``'s floorplan, with the routed tile's views, on the outline of commit
f275f9d. Thread counts are given with each run.

SRAM clock chains
-----------------

``flow/scripts/top_post_cts.tcl`` (commit c1b4d47) now aims each SRAM's clock 100 ps
before the earlier of two arrivals at the slow corner: the register-tree leaf nearest
the SRAM (as before) and the clock pins of the registers that launch the SRAM's
inputs, found with ``get_fanin -startpoints_only``. The history RAM's write data comes
from registers on the gated snapshot clock, whose leaves are not on the register tree.
The repeaters no longer stand on the straight line from the tap to the pin, which
crosses the tiles: they follow a path through the strip's middle and then up or down
the channel beside the SRAM's pin edge (``flow/scripts/top_paths.tcl``). On
``flowY`` the legalizer had moved repeaters off the tiles by up to 125 um, and the
router took the history chain's first net over 193 um for a 36 um step.

The tree step of ``flowJ`` (8 threads) logged::

   [INFO FLW-0972] SRAM u_capture.u_ram_0.u_ram clocked through 8 buffers over 255 um
     from net delaynet_4_clk beside clkbuf_regs_0_clk, aiming at 283 ps
     (register tree 396, launch 383; predicted 414).
   [INFO FLW-0972] SRAM u_history.u_ram.u_ram clocked through 6 buffers over 193 um
     from net delaynet_4_clk beside clkbuf_regs_0_clk, aiming at 289 ps
     (register tree 390, launch 389; predicted 334).
   [INFO FLW-0974] SRAM u_capture.u_ram_0.u_ram clock arrival 374 ps at the placement estimate.
   [INFO FLW-0974] SRAM u_capture.u_ram_1.u_ram clock arrival 372 ps at the placement estimate.
   [INFO FLW-0974] SRAM u_history.u_ram.u_ram clock arrival 311 ps at the placement estimate.

All three chains start from the net just below the root, so the capture RAMs, 255 um
of path away, cannot be clocked earlier with this spacing; they stay about 90 ps later
than their target and some 10 ps ahead of their launch registers.

On ``flowJ``'s global route with its parasitics (``scripts/probes/ram_hold.tcl``;
``report_checks`` through ``wd_in[231]`` at FF), the history RAM's clock
arrives at 204.3 ps at FF (327.5 ps at SS; ``flowY``'s routed top: 284.4 and
438.2 ps) and the write-data path that failed by 64.2 ps on ``flowY`` passes::

   u_history.ram_wdata[231] launch clock  241.4 ps   data at wd_in[231]  301.5 ps
   RAM clock 204.3 ps + 8.0 uncertainty + 50.0 hold                    262.3 ps
   slack                                                                +39.1 ps

Of the 71 hold misses that the same probe lists at FF on the route (down to
-22.5 ps), 21 are still at ``u_history.ram_wdata``'s D pins (feeding the registers,
not the RAM) and most of the rest are scan-in pins of ``u_settings``.

scan_en repeaters
-----------------

``flow/scripts/top_scan_enable_tree.tcl`` gives each load of the root's and the
level-2 buffers' nets that lies more than 50 um away, along the same path through the
strip, a chain of BUFx12 repeaters at even steps. On a copy of ``flowH``'s global
placement it added 13 (``build/s13/tree_test.tcl``, not committed). After
``flowJ``'s clock tree, scan flip-flops are five to eight buffers from the port
(``build/s11/se_depth.tcl``: 763 at 5, 1,145 at 6, 1,500 at 7, 166 at 8). On the global
route the level-2 buffers, which read 588 and 577 ps on ``flowH``, are no longer
among the slew misses.

Global route of ``flowJ``
-------------------------

``flowJ`` ran the flow of commit c1b4d47 from ``flowH``'s floorplan to the sized
global route (8 threads):

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - ``flowH``
     - ``flowJ``
   * - setup and hold after the tree's repair (placement estimate)
     - +61.6 ps, -3.3 ps (2,450 hold buffers)
     - +78.3 ps, +9.0 ps (2,394 hold buffers)
   * - congested gcells after 10 iterations
     - 66
     - 59
   * - iterations to no overflow, wire length
     - 18, 650,308 um
     - 17, 649,867 um
   * - setup and hold on the route
     - -113.0 ps, -60.2 ps
     - -55.3 ps, -33.5 ps
   * - setup after the size pass
     - +5.5 ps
     - +81.0 ps (margin 80 ps)
   * - slew and capacitance lines after the size pass
     - 181
     - 87 (with driver upsizing)

Size pass with margins
----------------------

The size pass (``flow/scripts/top_global_route.tcl``) now repairs setup to an 80 ps
margin (``IQC_GRT_SETUP_MARGIN``), since on ``flowH`` the detailed route took the
pass's +5.5 ps to -104.9 ps. A second step, ``IQC_GRT_SLEW_TARGET``, upsizes the
driver of every net over the target slew, three rounds at most, to the next drive of
the same function and threshold voltage with at least twice the strength.

Tried first on a copy of ``flowH``'s sized route (``flowHs``, 4 threads, 250 ps):
110 endpoints repaired by sizing to +80.1 ps; 397, 177 and 125 drivers over 250 ps in
the three rounds (386, 164 and 98 upsized); 83 pins still over 320 ps, most of them tile
inputs (``smp_data``, ``tap_coef``) and outputs of cells that have no stronger size,
which need buffers. ``flowJ`` repeated this: 173 endpoints to +81.0 ps (100 cells: 37
upsized, 63 Vt swaps), then 384, 159 and 100 drivers upsized.

The detailed route of ``flowJ`` (12 threads, capped at 15 passes) did not converge and
was stopped after six passes::

   flowJ  28,670  15,533  14,329  10,345  9,813  9,528
   flowH  16,651   6,196   5,121   1,415    830    703

By the sixth pass 8,834 of its 9,528 violations lay in the strip at x = 140 to 160 um
(``scripts/probes/drc_bins.py`` on ``5_route_drc.rpt-5.rpt``; ``flowH`` had 462 there). The
upsizing made the legalizer move cells by 4,235 um in all (``flowH``'s size pass:
0.2 um) and filled the strip's rows further where they were fullest: in the 10 um
steps from x = 140 to 170 um, cells fill 93, 98 and 97% of the rows on ``flowJ``'s
sized route, against 81, 97 and 93% on ``flowH``'s (``scripts/probes/strip_density.tcl``,
y = 84 to 98 um). Whether the moved pins, away from their guides, or the fuller rows
held the router up more was not separated. The upsizing is therefore opt-in and off (commit c2249d5); the 80 ps setup margin stays,
since its 100 changed cells moved by 23.6 um in all on ``flowL``.

The strip between x = 140 and 166 um is crowded before any sizing (``flowL``'s sized
route: 79, 96 and 93%). On ``flowJ``'s tree database, which ``flowL`` starts from, most
of the hold buffers there serve scan-in pins: 94 on
``u_tap_acc.tap_coef``, 32 on ``u_tap_acc.gen_acc`` and 16 on ``u_feeder.eq_data``, with
39 more on ``u_tap_acc.tap_coef``'s D pins (``scripts/probes/hold_sinks.tcl``). On that
database's placement estimate at FF (``report_checks -path_delay min`` to the
``tap_coef`` SI pins), the launching accumulators (``u_tap_acc.gen_acc``, on the gated
``acc_clk``) are clocked at 200 to 202 ps and the ``tap_coef`` registers on
``clk_regs`` at 233 to 241 ps, so each hop has about 35 ps of skew against it.

A trial (``flowP``, 1 thread, not kept) added BUFx12 in front of each clock gate of
``clk`` whose registers' mean arrival lay before the register tree's. It added none:
at SS the accumulators' mean is 388 ps against the register tree's 385 ps (history
398 ps, settings 404 ps). The skew is local: the ``clk_regs`` leaves at the
accumulators' end of the strip come late within their own tree, whose latency at SS
runs from 170.5 ps (the history RAM) to 441.3 ps (``u_settings.loop_on``) after the
tree's repair.

``flowL``: the flow of commit c2249d5
-------------------------------------

``flowL`` took ``flowJ``'s placement and clock tree (unchanged by c2249d5) through the
global route again (3 threads), the size pass with the 80 ps margin only (12 threads),
the detailed route capped at 15 passes, fill, the final report and GDS (12 threads):

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - ``flowY`` (signed-off layout until now)
     - ``flowH``
     - ``flowL``
   * - setup on the global route, after the size pass
     - -46.3 ps, +3.2 ps
     - -113.0 ps, +5.5 ps
     - -55.3 ps, +80.0 ps (cells moved 23.6 um in all)
   * - detailed-route violations after passes 0, 4, 8 and the last
     - 17,263, ..., 173 (15 passes)
     - 16,651, 830, 510, 713 (26 passes)
     - 17,337, 864, 459, 200 (15 passes)
   * - final report: setup (TNS, failing endpoints)
     - -81.6 ps (-2.9 ns)
     - -104.9 ps (-1.6 ns, 67)
     - -38.1 ps (-0.77 ns, 40)
   * - final report: hold misses, slew misses, capacitance misses
     - n/a, 980, 4
     - 246, 364, 1
     - 176, 370, 0

Passes 0 to 14 of ``flowL``'s detailed route::

   17,337  6,359  5,606  1,362  864  756  600  477  459  381  315  314  314  258  200

196 of the 200 violations left lie in the strip at x = 140 to 160 um
(``scripts/probes/drc_bins.py``): end-of-line keep-out 88, shorts 46, metal spacing
28, end-of-line spacing 20, cut spacing 13. On the routed top
(``scripts/probes/ram_paths.tcl``) the history RAM's clock arrives at 338.7 ps at SS
(``flowY``: 438.2 ps); its worst ``wd_in`` hold at FF is +25.9 ps (``flowY``:
-64.2 ps) and its read path to ``mem_data`` keeps +409.0 ps of setup. The capture
RAMs' clocks arrive at 416.7 and 411.2 ps. In the sign-off run's per-endpoint table at FF
(``timing/func/FF/sta.tsv``), four of the capture RAMs' ``addr_in`` pins miss hold (worst
-6.6 ps at ``u_capture.u_ram_0.u_ram/addr_in[3]``) and none of the history RAM's pins
does, of 156 failing endpoints.

Net names of the ``scan_en`` repeaters
--------------------------------------

The first sign-off run on ``flowL``'s layout stopped in every group that reads the
netlist: the tree script of c1b4d47 gave each repeater's output net the repeater's
own name, and Yosys refused the written netlist (``Cannot add cell
\scan_enable_repeater_0 because a signal with the same name was already created``);
the parasitics group found 13 nets without parasitics, the same 13. The run was
stopped. The tree script now names those nets ``scan_enable_repeater_N_net``, and
``flow/scripts/net_name_eco.tcl`` renamed the 13 nets in ``flowL``'s
``6_1_fill.odb`` (nothing else changed), after which the final report and GDS steps
ran again. A build of the fixed flow from the start would name the nets so itself;
that its layout is the same as ``flowL``'s was not checked.

Two more trials, not kept
-------------------------

* Hold margin of 40 ps in the tree's repair (``flowJh``, ``HOLD_SLACK_MARGIN=40``,
  3 threads), meant to cover the route's hold loss: 5,034 endpoints to repair, and the
  resizer stopped at its buffer limit after 5,272 hold buffers (RSZ-0060).
* Routing the sized database again from scratch (``flowK``, 3 threads), so that the
  guides meet the moved pins: the router ended with an overflow of 58 after 50
  iterations and 700,097 um of wire (649,867 um on the first route of the same
  placement), and setup and hold read -622.3 and -624.6 ps on the route. Whether the
  database's old routes were in its way was not traced; the pass was removed again.

``make top-route``
------------------

The target refused to start the detailed route unless the global route's congestion
report existed, but the router writes that report only while overflow is left, so on
every route without overflow it stopped. The runs above went round it through the
project's wrapper scripts. The gate now reads the final congestion table (GRT-0096) of
the last routing pass's log and starts the detailed route only when its total
overflow is 0; a log without that table fails. Its ``awk`` reads 0 on ``flowJ``'s
route log, 12 on ``flow5``'s, 40 on ``flowC``'s and 33 on ``flowM``'s, and nothing on
a missing log.
