Flat timing of the whole block
==============================

Sign-off times ``iqc_top`` on the tile's Liberty view, so its slack leaves out every
path inside a tile and its clock figures count only the top's own registers. The
flat check times the block with all eight tiles expanded to cells. It reads the
final netlists of both levels into OpenSTA, links ``iqc_top``, reads the top's SPEF
and then the tile's SPEF once for each instance (``read_spef -path u_tile_k``), and
reads the top's SDC of the mode with ``clock_tree_built`` set and every clock
propagated. Each session loads the LVT and SLVT cell libraries of one corner. The
SRAMs (``fakeram_256x128``, ``fakeram7_64x256``) have a typical view only, which is
read at every corner under the SDC's 10% derate, so every figure that involves an
SRAM is an estimate.

The check is run by

::

   scripts/flat_timing/run.sh

and writes into ``build/flat_timing/final`` unless ``FLAT_OUT`` names another
folder. It takes about two minutes a session on four threads.

Sessions and pass conditions
----------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - judged
   * - ``func``
     - SS
     - setup
   * - ``shift``
     - SS
     - setup
   * - ``func``
     - FF
     - hold
   * - ``shift``
     - FF
     - hold
   * - ``func``
     - TT
     - clock slew and arrival, no slack

The check passes only if, in every session:

* every input exists and the session ends with a verdict within ``FLAT_TIMEOUT``
  (900 s),
* every driver is annotated on all of its loads (``report_parasitic_annotation``),
* the judged slack is not negative,
* every register clock pin sees an arrival of its active edge.

CTS dummy loads (``clkload*``) and unused input ports are listed by OpenSTA as
unannotated drivers although they drive no load. They are counted apart and do not
fail the check.

The top's SPEF must be read before the tiles'. The reader joins each tile's port
nets to the top net at the tile's pin, and a top SPEF read afterwards replaces those
nets. Read in the other order on the placed top, 2,742 drivers were left partly
annotated.

Inputs and outputs
------------------

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``
     - the top's ``6_final.v`` and ``6_final.spef``
   * - ``FLAT_TILE_NETLIST``, ``FLAT_TILE_SPEF``
     - the tile's ``6_final.v`` and ``6_final.spef``
   * - ``FLAT_TOP_ODB``
     - unset; a top database whose netlist and placement estimate replace the top's
       final files
   * - ``FLAT_SESSIONS``
     - ``func:SS shift:SS func:FF shift:FF func:TT``
   * - ``FLAT_OMIT_SPEF``
     - unset; tile instances read without parasitics
   * - ``FLAT_THREADS``, ``FLAT_TIMEOUT``
     - 4, 900 s

Each session folder holds the log with the worst endpoints, the worst path of each
path group and the worst path through a neighbour feedthrough, ``summary.txt``,
``clock.txt``, the latency and slew of every register clock pin (``clock_pins.csv``)
and the unannotated drivers.

The clock report groups the register clock pins into the top's own registers, each
tile's registers and the SRAMs. For each group it gives the arrival at the tile's
clock entry (the cells behind its ``clk`` pin), the minimum, mean and maximum
latency, the offset of the mean from the top's mean, and the largest difference
between any register of the group and any of the top's. Latency is measured as the
SDC's port budgets take it, at the active edge and midway between early and late.

Runs
----

The top's final files did not exist during these runs, so the check was run on
databases of the top with its parasitics estimated from placement (the top's own
wire RC, clock on M5). The tile's parasitics are its extraction. Every figure below
is therefore an estimate. The top's tree stage ran twice in that time, and the
figures are from its second ``4_cts`` database.

.. list-table::
   :header-rows: 1

   * - top database
     - sessions
     - time
     - result
   * - ``3_place`` (no tree)
     - ``func`` at SS and FF
     - 5 min 26 s
     - FAIL, setup -7,939 ps (an unbuffered clock net)
   * - ``4_cts``, first
     - all five
     - 10 min 12 s
     - FAIL, setup +2.1 ps, hold -18.8 ps in ``func``
   * - ``4_cts``, second
     - all five
     - 10 min 22 s
     - FAIL, see below
   * - ``4_cts``, first, ``u_tile_5`` without parasitics
     - ``func`` at SS
     - 1 min 51 s
     - FAIL, 30,593 drivers not fully annotated

Slack on the clock tree
-----------------------

On the top's second ``4_cts`` database, with the tile's final netlist and
extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - judged
     - worst (ps)
     - total (ps)
     - violating endpoints
     - drivers not fully annotated
     - registers without a clock
     - session (s)
   * - ``func``
     - SS
     - setup
     - 0.4
     - 0
     - 0
     - 23
     - 0
     - 136
   * - ``shift``
     - SS
     - setup
     - 4,528.1
     - 0
     - 0
     - 23
     - 1,943
     - 104
   * - ``func``
     - FF
     - hold
     - -20.4
     - -127.1
     - 24
     - 23
     - 0
     - 136
   * - ``shift``
     - FF
     - hold
     - -156.9
     - -3,917.2
     - 50
     - 23
     - 1,943
     - 114
   * - ``func``
     - TT
     - none
     -
     -
     -
     - 23
     - 0
     - 123

Every session failed. The 23 partly annotated drivers are the SRAM clock chains
(``sram_clock_i_j``), whose nets carry the same names as their buffers. A SPEF node
such as ``sram_clock_0_0:1`` is then read as pin ``1`` of instance
``sram_clock_0_0`` (STA-1652, "pin not found"), and the node and its resistors are
lost. The net names must differ from the instance names for any SPEF of the top,
the extracted one included.

The worst ``func`` hold paths at FF end in the pin registers of tile 3
(``u_tile_3/reset_n`` at -20.4 ps, ``sample_valid`` at -14.6 ps), which is clocked
about 56 ps after the top's registers (table below). The worst setup path at SS is
in the final reduction (``u_reduce.steps[256]``, +0.4 ps). The neighbour chain,
which only the flat check sees whole, keeps +311.3 ps of setup slack at SS (from the
ring register through tile 0's feedthrough into tile 1) and +56.9 ps of hold slack
at FF (from tile 1 through tile 2 into tile 3).

In ``shift`` mode, where ``scan_en`` is at case 1, no rising clock edge passes the
clock gates (ICGx1) in OpenSTA, so 1,943 registers behind them have no clock: 132 in
each tile (``grd_terms``) and 887 in the top. Their scan paths are unconstrained
(``report_checks`` shows the endpoint with no clock). The routed tile alone with its
own ``shift`` SDC shows the same. The ``shift`` hold at FF further fails on the
synchronizers of the two handshakes (``u_settings.u_handshake.u_req_sync.meta`` at
-156.9 ps), whose crossing exceptions the ``shift`` SDC does not carry.

Clock arrival across the levels
-------------------------------

``func`` mode on the second ``4_cts`` database, in ps. The top's own ``clk``
registers (2,964) have a mean of 446.8 ps at SS and spread over 95.0 ps. Each tile
has 1,929 registers, which spread over 12 to 13 ps inside the tile.

.. list-table::
   :header-rows: 1

   * - group
     - entry SS
     - mean SS
     - mean - top SS
     - worst vs top SS
     - mean - top FF
     - worst vs top FF
     - mean - top TT
   * - ``u_tile_0``
     - 282.5
     - 464.0
     - +17.2
     - 55.0
     - +12.2
     - 32.5
     - +13.8
   * - ``u_tile_1``
     - 281.7
     - 463.0
     - +16.2
     - 54.0
     - +11.3
     - 31.6
     - +12.9
   * - ``u_tile_2``
     - 280.6
     - 452.4
     - +5.6
     - 64.7
     - +2.1
     - 34.1
     - +3.4
   * - ``u_tile_3``
     - 278.6
     - 481.1
     - +34.3
     - 72.1
     - +55.7
     - 75.9
     - +48.2
   * - ``u_tile_4``
     - 276.7
     - 478.6
     - +31.8
     - 69.6
     - +53.4
     - 73.6
     - +45.9
   * - ``u_tile_5``
     - 280.1
     - 451.8
     - +4.9
     - 65.3
     - +1.5
     - 34.8
     - +2.8
   * - ``u_tile_6``
     - 281.8
     - 463.1
     - +16.2
     - 54.0
     - +11.4
     - 31.6
     - +12.9
   * - ``u_tile_7``
     - 282.6
     - 464.2
     - +17.3
     - 55.1
     - +12.3
     - 32.6
     - +13.9
   * - SRAMs (3)
     -
     - 302.9
     - -143.9
     - 208.3
     - -93.3
     - 123.0
     - -111.7

Tiles 3 and 4 are clocked 32 to 56 ps after the top's registers and the other tiles
2 to 17 ps after, so the levels are not yet balanced. At SS tiles 3 and 4 reach
their entry no later than the others, yet their registers come 17 to 29 ps later
than those of the other tiles, so that part of the difference arises between their
``clk`` pin and their registers. At FF their entry itself is 31 to 38 ps later. The
SRAMs are clocked early on purpose by the top's tree. The largest clock slew at a
register clock pin is 52.0 ps at TT (the top's registers), against the sign-off
limit of 60 ps, and 61.9 ps at SS. Inside the tiles it is 15.8 ps at TT, 21.3 ps at
SS and 13.4 ps at FF.

The SDC's port budgets count from the mean over every register that the session
sees. Flat, that mean takes in the tiles' registers (461.9 ps at SS against the
top's own 446.8 ps), and the port reference lands on a tile register
(``u_tile_6/coef[121]`` at SS). Port slack in this check is therefore measured from
a reference about 15 ps later than sign-off's.

Deliberate failure
------------------

The ``func`` SS session on the first ``4_cts`` database with the SPEF of
``u_tile_5`` left out (``FLAT_OMIT_SPEF=u_tile_5``) fails, although its setup slack
alone stays at +2.1 ps, as with every SPEF read:

::

   NOTE u_tile_5 is read without parasitics
     drivers without parasitics: 30064
     drivers with loads left out: 529
     drivers without a load (not counted): 1562
   FLAT TIMING FAIL func SS: 30593 drivers not fully annotated

Without its wires, tile 5's registers appear 44 ps before the top's rather than 4 ps
after, and the slack alone would not show it.

A missing final file stops the check before any session:

::

   FLAT TIMING FAIL: missing input build/flow/iqc_top/results/asap7/iqc_top/base/6_final.v build/flow/iqc_top/results/asap7/iqc_top/base/6_final.spef

and a session cut off by ``FLAT_TIMEOUT=20`` fails with "timed out after 20 s".

Not run
-------

The check has not yet run on the top's ``6_final.v`` and ``6_final.spef``, which are
the files it is meant for. That run, in all five sessions, and the deliberate
failure on the same files replace every figure above. Signal integrity, coupling
capacitance (the SPEF is read grounded) and SRAM corners other than typical are not
covered.

Shift mode after the two fixes
------------------------------

The shift figures above predate two changes. The shift SDC now bounds the
crossings' data inputs without a hold check (``constraints/top/crossings_shift.sdc``).
The flat check now holds ``scan_en`` at 1 on the scan flip-flops' SE pins rather than
on the port, so the clock gates pass the clock. One session, ``FLAT_SESSIONS=shift:FF``
at commit 6898d6a, ran on the clock-tree database of the trial that held the settings
copies in the loop core region (``flow_top_settings_region``), with estimated
parasitics for the top::

   NOTE shift: scan_en held at 1 on 18662 scan register SE pins, not on the clock gates
   mode   corner check    worst ps     total ps  violating  unannotated  tile skew   clk slew verdict
   shift  FF     hold        -16.2       -128.1         26            0       74.8       41.7 FAIL

No register is left without a clock, and the handshake crossings no longer fail. The
remaining misses are the pin registers of tile 3 (``u_tile_3/reset_n`` at -16.2 ps),
as in the functional mode. The other sessions were not run again.

Routed top
----------

``make flat-timing`` on the routed top of run ``flow_top_route_second`` (commit f708781;
both levels' 6_final netlists, the top's and each tile's 6_final SPEF) ends FLAT TIMING
FAIL:

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - func SS (setup)
     - FAIL, -316.0 ps
   * - shift SS (setup)
     - PASS
   * - func FF (hold)
     - FAIL, -62.2 ps
   * - shift FF (hold)
     - FAIL, -62.2 ps
   * - func TT (clock report)
     - ran; clock slew 81.3 ps at the top's registers against 60 ps

The worst setup and hold paths are the top's own (the same as the sign-off command's
timing group, ``runs/signoff_top.rst``), not the tile pins of the clock-tree figures
above. The clock report at TT shows the tiles' clock no longer balanced after routing:
mean arrival over the top's clk registers 392.6 ps; tiles 0 and 7 (west) +90.8 and
+89.3 ps, tiles 1 and 6 +50.3 and +52.1 ps, tiles 3 and 4 +1.7 and +0.1 ps, tiles 2 and
5 -38.3 and -39.1 ps; worst skew between a top register and a tile's 124.4 ps. The
global route of this run routed the clock nets as plain nets (``runs/flow_top_route.rst``),
which this spread is consistent with; it was not traced net by net.

Routed top of the 11.88 um strip
--------------------------------

``make flat-timing``, run by ``scripts/signoff_all.sh`` on the layout of run ``flowY``
(commit f275f9d), ends FLAT TIMING FAIL::

   mode   corner check    worst ps     total ps  violating  unannotated  tile skew   clk slew verdict
   func   SS     setup      -147.0      -5725.9        134            0      106.9      108.0 FAIL
   shift  SS     setup       512.0          0.0          0            0      106.9      108.0 PASS
   func   FF     hold        -62.0     -14526.5        439            0       69.1       95.3 FAIL
   shift  FF     hold        -62.0     -14526.5        439            0       69.1       95.3 FAIL
   func   TT     clock           -            -          -            0       77.0       99.2 PASS

The worst setup path runs from the coefficient register ``u_tap_acc.tap_coef[32]``
to the register behind tile 4's ``coef`` pin (-147.0 ps), 65 ps worse than the
sign-off command's -81.6 ps on the tile's Liberty view, since the flat session sees
the tile's own clock arrival. At TT the tiles' clocks lie -18.8 to +27.2 ps from the
mean of the top's registers (against -39 to +91 ps on the first routed top), and the
worst skew between a top register and a tile's is 77.0 ps. The must-fail run (tile 5's
SPEF left out) failed as it should.

Routed top of run ``flowL``
---------------------------

``make flat-timing``, run by ``scripts/signoff_all.sh`` on the layout of run ``flowL``
(commit c2249d5 with the net-name ECO, ``runs/flow_top_eighth.rst``) at commit
d11646e, ends FLAT TIMING FAIL::

   mode   corner check    worst ps     total ps  violating  unannotated  tile skew   clk slew verdict
   func   SS     setup       -39.6       -985.6         50            0      127.6      132.0 FAIL
   shift  SS     setup       425.2          0.0          0            0      127.6      132.0 PASS
   func   FF     hold        -31.4      -1396.2        159            0       87.1      118.2 FAIL
   shift  FF     hold        -31.4      -1396.2        159            0       87.1      118.2 FAIL
   func   TT     clock           -            -          -            0      103.1      122.6 PASS

Against ``flowY``: setup -39.6 ps against -147.0 ps and hold -31.4 ps against
-62.0 ps, close to the sign-off command's -38.1 and -31.6 ps on the tile's Liberty
view. The tiles' clocks are balanced less well: at SS the mean arrival of the tiles'
registers lies from -22.9 ps (tile 1) to +19.3 ps (tile 0) from the top's mean of
419.4 ps, and the worst skew between a top register and a tile's is 127.6 ps at SS
and 103.1 ps at TT (``flowY``: 106.9 and 77.0 ps). The top's own registers spread over
126.1 ps at SS (391.8 to 517.9 ps). The must-fail run (a tile's SPEF left out) failed
as it should.

Routed top of run ``flowG2``
----------------------------

``make flat-timing``, run by ``scripts/signoff_all.sh`` on the layout of run ``flowG2``
(commit be05e20 with the defaults of f085c0b, ``runs/flow_top_ninth.rst``), ends FLAT
TIMING FAIL::

   mode   corner check    worst ps     total ps  violating  unannotated  tile skew   clk slew verdict
   func   SS     setup      -110.9      -2502.7         63            0      101.7      180.6 FAIL
   shift  SS     setup       478.4          0.0          0            0      101.7      180.6 PASS
   func   FF     hold        -29.2      -3547.2        234            0       85.3      168.0 FAIL
   shift  FF     hold        -29.2      -3561.4        235            0       85.3      168.0 FAIL
   func   TT     clock           -            -          -            0       92.1      171.8 PASS

Setup is worse than on ``flowL`` (-39.6 ps) and than the sign-off command's -51.3 ps on
the tile's Liberty view. The worst path runs from ``u_tap_acc.tap_coef[132]`` (an
SDFHx1 driving 38.6 fF, 496 ps of slew at its output) through an inverter and a BUFx5
on 69.8 fF into tile 3's ``coef[132]`` register; the capturing register's clock
arrives at 428.6 ps against the launch's 463.3 ps. At SS the tiles' registers lie from
-25.6 ps (tile 7) to +37.9 ps (tile 4) from the top's mean of 437.8 ps (``flowL``: -22.9
to +19.3 ps), and the top's own registers spread over 101.5 ps (405.9 to 507.4 ps). The
worst clock slew is the 171.8 ps at ``u_settings.loop_on`` (typical). The must-fail run
(a tile's SPEF left out) failed as it should.

Routed top of run ``flowR2``
----------------------------

``make flat-timing`` on the layout of run ``flowR2`` (commit 3999fdf's defaults, with
``build/flow/iqc_top`` pointing at it; ``runs/flow_top_tenth.rst``) ends FLAT TIMING
FAIL::

   mode   corner check    worst ps     total ps  violating  unannotated  tile skew   clk slew verdict
   func   SS     setup      -117.3      -2790.7         81            0      114.4       45.7 FAIL
   shift  SS     setup       421.9          0.0          0            0      114.4       45.7 PASS
   func   FF     hold        -40.0      -2931.7        269            0       94.8       33.4 FAIL
   shift  FF     hold        -40.0      -2931.3        268            0       94.8       33.4 FAIL
   func   TT     clock           -            -          -            0       93.3       37.5 PASS

The worst setup paths end again at tile 3's ``coef`` registers (``coef[107]``, -117.3 ps;
``coef[98]`` and ``coef[99]`` near -90 ps), against -26.8 ps from the sign-off command on
the tile's Liberty view. At SS the tiles' registers lie from -29.2 ps (tile 7) to
+41.3 ps (tile 4) from the top's mean of 436.5 ps (``flowG2``: -25.6 to +37.9 ps), and the
top's own registers spread over 122.1 ps (393.1 to 515.2 ps). The worst clock slew fell
from 171.8 ps to 37.5 ps at TT, since ``u_settings.loop_on``'s clock pin has a chain of
its own. The first attempt on this layout, before its clock chains' nets were renamed,
found 10 drivers not fully annotated and failed on them, as the gate should. The
must-fail run was not run again on this layout.

Routed top of run ``flowAB``
----------------------------

``make flat-timing`` (3 threads) on the layout of run ``flowAB`` (the post-route stages
of commit edc92de on ``flowAA``'s detailed route; ``runs/flow_top_twentieth.rst``) ends
FLAT TIMING FAIL::

   mode   corner check    worst ps     total ps  violating  unannotated  tile skew   clk slew verdict
   func   SS     setup        15.4          0.0          0            0      106.0       41.8 PASS
   shift  SS     setup       445.4          0.0          0            0      106.0       41.8 PASS
   func   FF     hold         -0.1         -0.1          1            0       51.9       32.5 FAIL
   shift  FF     hold         -0.1         -0.1          1            0       51.9       32.5 FAIL
   func   TT     clock           -            -          -            0       71.4       35.5 PASS

The one hold miss runs from ``u_tile_7``'s ``u_gradient.grd_terms[110]`` through the
tile's output buffer, an AND2, an XOR2 and the delay cell ``hold_eco_13410992``
(HB2xp67) to ``u_reduce.pair_terms[121]/D``: launch clock 234.6 ps, capture 317.3 ps
at FF. At FF the tiles' registers lie from -10.9 ps (``u_tile_7``) to +13.6 ps
(``u_tile_0``) from the mean of the top's registers, 264.9 ps. Sign-off, which times the
tiles by their Liberty views, reads hold met at FF (+4.5 ps). The worst clock slew is
35.5 ps at TT.
