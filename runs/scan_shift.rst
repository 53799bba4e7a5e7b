Scan shift simulation
=====================

``scripts/scan_shift/scan_shift.py`` simulates a gate-level netlist of ``iqc_tile``
or ``iqc_top`` in Verilator with ``scan_en`` high and both resets held inactive. It
drives a separate pseudo-random sequence into each ``scan_in`` bit and samples every ``scan_out`` bit just before each rising edge. ``clk`` and
``apb_pclk`` rise together every 10 ns. A chain passes when its output equals its
input delayed by exactly the expected length, at the expected parity, over every
cycle after the chain has filled. The run shifts for twice the longest chain plus 64
cycles, so every chain is filled and then flushed out once completely.

The expected length and parity of each chain come from the chain walk of the
matching database (``scripts/check_chains.tcl``). The walk counts the flops of each
chain and the inversions on it (every scan flop inverts, as do any inverters on the
links). At the top, each chain adds the two tile chains from the tile's own walk. A
lockup latch adds no cycle. A run fails if a file or cell model is missing, if the
walk fails, if the build or the simulation fails or runs past the time-out
(3,600 s a step), or if any chain fails.

Cell models
-----------

.. list-table::
   :header-rows: 1

   * - cells
     - model
   * - combinational cells and buffers (``AO``, ``OA``, ``INVBUF``, ``SIMPLE``)
     - the kit's RVT models, copied under ``build/`` at run time without their
       timing blocks and renamed for the LVT and SLVT cells
   * - ``SDFHx*``, ``ICGx*``, ``DLLx*``
     - ``scripts/scan_shift/scan_cells.v``
   * - ``fakeram_256x128``
     - the kit's model, copied at run time without its timing block
   * - ``fakeram7_64x256``
     - ``rtl/macro/fakeram7_64x256.sv``

The kit does hold models of the scan flop, the clock gate and the latch, but they
cannot be used in Verilator. Built from the kit's sequential file, three scan flops
in a row on one clock shifted a bit through in one cycle instead of three, and two
cycles when a clock gate was in the middle, because the UDP flops update in the same
step in which their neighbours sample. The project's models use nonblocking
assignments. The same test gave three cycles with them in both Verilator and Icarus.

Commands
--------

::

   python3 scripts/scan_shift/scan_shift.py iqc_tile
   python3 scripts/scan_shift/scan_shift.py iqc_top
   python3 scripts/scan_shift/scan_shift.py iqc_top --odb PLACED.odb --netlist odb
   python3 scripts/scan_shift/scan_shift.py iqc_tile --break-link

By default each level uses its ``6_final.odb`` and the ``6_final.v`` beside it, and
the top uses the tile's routed netlist for its eight ``iqc_tile`` instances. With
``--netlist odb`` the netlist is written from the database with ``write_verilog``,
with the physical-only cells left out. ``--lengths`` replaces the walk with given
lengths and then measures the parity. ``--break-link`` simulates a copy of the
netlist in which one flop whose SI comes straight from another flop's QN is moved
onto that flop's SI net. The chain then skips one flop and must fail.

Instances that share a net's name are renamed in a run-time copy, because Verilator
refuses such a netlist. The SRAM clock buffers of the top's clock tree
(``sram_clock_*``) are named like their nets.

Results
-------

Every run used Verilator 5.046 on three threads. The placed top ran with the scripts
of commit 859e951 on a checkout at commit c24c8fe. The tile and the top after the
clock tree ran with those of commit dff5def.

Tile
~~~~

The routed netlist ``build/flow/iqc_tile/results/asap7/iqc_tile/base/6_final.v``
(MD5 ``ee0fae90``) was checked against the walk of ``6_final.odb``. The build took 42 s and the 1,994 shift
cycles less than a second.

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - parity
     - result
   * - 0
     - 964
     - even
     - PASS
   * - 1
     - 965
     - odd
     - PASS

::

   chain 0: length 964, parity even (as expected), PASS
   chain 1: length 965, parity odd (as expected), PASS
   SCAN_SHIFT PASS: 2 chains, 1994 shift cycles

Top, placed
~~~~~~~~~~~

The stitched, placed database ``3_place.odb`` of the top was copied into
``build/scan_shift/`` and both walked and written to a netlist from there (MD5 of
the netlist ``4c25e2ca``). It has no clock tree yet, so the clock nets are ideal. The
build took 242 s and the 4,730 shift cycles less than a second. Chain 7 passes the
lockup latch in front of the ``apb_pclk`` registers.

.. list-table::
   :header-rows: 1

   * - chain
     - top flops
     - length
     - parity
     - result
   * - 0
     - 404
     - 2,333
     - odd
     - PASS
   * - 1
     - 404
     - 2,333
     - odd
     - PASS
   * - 2
     - 403
     - 2,332
     - even
     - PASS
   * - 3
     - 404
     - 2,333
     - odd
     - PASS
   * - 4
     - 404
     - 2,333
     - odd
     - PASS
   * - 5
     - 404
     - 2,333
     - odd
     - PASS
   * - 6
     - 403
     - 2,332
     - even
     - PASS
   * - 7
     - 404
     - 2,333
     - odd
     - PASS

::

   SCAN_SHIFT PASS: 8 chains, 4730 shift cycles
   scan shift: PASS on build/scan_shift/iqc_top_place/3_place.v (247 s)

Top after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The top was placed again, and its ``4_cts.odb`` was copied while the checkout stood
at commit 2ac2a47. The copy was walked and written to a netlist (MD5 ``d1fdcee2``). It holds the clock tree with
its clock gates, 26,458 cells of the top's own and 30,482 in each of the eight tiles,
270,314 in all. Its chains have the same lengths and parities as at placement, and
every chain passed. The build took 220 s and the whole run 225 s.

::

   23 instances renamed in a copy, because they share a net's name (such as sram_clock_0_0), which Verilator refuses
   chain 0: length 2333, parity odd (as expected), PASS
   chain 1: length 2333, parity odd (as expected), PASS
   chain 2: length 2332, parity even (as expected), PASS
   chain 3: length 2333, parity odd (as expected), PASS
   chain 4: length 2333, parity odd (as expected), PASS
   chain 5: length 2333, parity odd (as expected), PASS
   chain 6: length 2332, parity even (as expected), PASS
   chain 7: length 2333, parity odd (as expected), PASS
   SCAN_SHIFT PASS: 8 chains, 4730 shift cycles

Deliberate failures
-------------------

With ``--break-link`` on the routed tile, one flop of chain 1 skipped its
predecessor. The check found the chain one cycle short and exited with status 1:

::

   broken on purpose: SI of \u_fir.g_part[1].g_level[1].g_compress.g_group[2].third[2]$_DFF_P_ moved from _01793_ onto _01514_, the SI net of \u_fir.g_part[0].g_level[1].g_compress.g_group[3].first[4]$_DFF_P_
   chain 0: length 964, parity even (as expected), PASS
   chain 1: length 965, 493 of 1029 bits wrong, FAIL
   chain 1: scan_out follows scan_in at 964 cycles
   SCAN_SHIFT FAIL: 1 of 2 chains

The same on the placed top broke chain 5 and failed alike (``chain 5: length 2333,
1198 of 2397 bits wrong, FAIL``, found at 2,332 cycles). A wrong expected length
(``--lengths 964,966`` on the unbroken tile) failed chain 1 with ``scan_out follows
scan_in at 965 cycles``. A missing netlist and a 10 s time-out on the build each gave
``SCAN_SHIFT FAIL`` and status 1.

Not run
-------

The routed top (``6_final.v``) was not simulated, because the top's flow was started
again from placement and then from the floorplan, and no routed database existed by
the end of these runs. ``make`` targets for the check do not exist yet. The check
simulates shift only. It does not capture in functional mode, and it has no
timing, so hold on the scan links is left to static timing.

Routed top
----------

``make scan-shift-top`` on the routed top of run ``flow_top_route_second`` (commit
f708781, 6_final.v with the routed tile's netlist): SCAN_SHIFT PASS, 8 chains of 2,332
or 2,333 with the expected parity, 4,730 shift cycles, 249 s.

``make scan-shift-top`` on the routed top of the 11.88 um strip (run ``flowY``, commit
f275f9d, run by ``scripts/signoff_all.sh``): SCAN_SHIFT PASS, 8 chains of 2,375 or
2,376 with the expected parity (the half-sum stage's 344 registers are on them), 4,816
shift cycles, 250 s. The must-fail run (a link broken in the tile) failed as it should.
