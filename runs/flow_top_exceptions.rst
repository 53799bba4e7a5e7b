Scan swap and SDC exceptions
============================

The first top placement (scan swap as an odb script after the floorplan) reported
a worst slack of -3,549 ps on an APB path:

::

   Startpoint: apb_paddr[2] (input port clocked by apb_pclk)
   Endpoint: u_apb_regs.apb_prdata[2]$_SDFF_PN0_
                           909.00  909.00   max_delay
                                 -3548.77   slack (VIOLATED)

The SDC that the floorplan stage wrote showed why:

::

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {clk}] 909.0000

The crossing bounds name their end registers. ``SDFH`` has two pins more than
``DFFHQN``, so ``swapMaster`` refuses it and the script rebuilt each flop under its
own name. OpenSTA drops an exception's objects when they are deleted, and the bound
lost its ``-to`` list: it turned into a bound on every path from the clock.

The swap now happens in Yosys, right after mapping (``flow/scripts/synth_scan.tcl``,
``chtype`` and ``connect``), so OpenROAD never sees a plain flop and the exceptions
keep their registers. ``1_synth.sdc`` of the next run lists every end register again,
and the APB paths met timing with over 5 ns to spare.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack (ps)
     - TNS (ps)
   * - swap in odb
     - -3,548.8
     - -1,041,209
   * - swap in Yosys
     - -718.6
     - -61,488
