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

Each session folder holds the log with the worst endpoints and the worst path of
each path group, ``summary.txt``, ``clock.txt``, the latency and slew of every
register clock pin (``clock_pins.csv``) and the unannotated drivers.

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
is therefore an estimate.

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
   * - ``4_cts``
     - all five
     - 10 min 12 s
     - FAIL, see below
   * - ``4_cts``, ``u_tile_5`` without parasitics
     - ``func`` at SS
     - 1 min 51 s
     - FAIL, 30,593 drivers not fully annotated

Slack on the clock tree
-----------------------

On the top's ``4_cts`` database (tile at its sign-off netlist and extraction):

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
     - 2.1
     - 0
     - 0
     - 23
     - 0
     - 120
   * - ``shift``
     - SS
     - setup
     - 4,532.3
     - 0
     - 0
     - 23
     - 1,943
     - 102
   * - ``func``
     - FF
     - hold
     - -18.8
     - -86.1
     - 20
     - 23
     - 0
     - 137
   * - ``shift``
     - FF
     - hold
     - -164.0
     - -4,021.4
     - 46
     - 23
     - 1,943
     - 109
   * - ``func``
     - TT
     - none
     -
     -
     -
     - 23
     - 0
     - 138

Every session failed. The 23 partly annotated drivers are the SRAM clock chains
(``sram_clock_i_j``), whose nets carry the same names as their buffers. A SPEF node
such as ``sram_clock_0_0:1`` is then read as pin ``1`` of instance
``sram_clock_0_0`` (STA-1652, "pin not found"), and the node and its resistors are
lost. The net names must differ from the instance names for any SPEF of the top,
the extracted one included.

The worst ``func`` hold paths at FF end in the pin registers of tiles 3 and 4
(``u_tile_3/reset_n`` at -18.8 ps, ``sample_valid`` at -12.8 ps), which are clocked
about 51 ps after the top's registers (table below). The worst setup path at SS is
the final reduction (``u_reduce.steps[204]``, +2.1 ps).

In ``shift`` mode, where ``scan_en`` is at case 1, no rising clock edge passes the
clock gates (ICGx1) in OpenSTA, so 1,943 registers behind them have no clock: 132 in
each tile (``grd_terms``) and 887 in the top. Their scan paths are unconstrained
(``report_checks`` shows the endpoint with no clock). The routed tile alone with its
own ``shift`` SDC shows the same. The ``shift`` hold at FF further fails on the
synchronizers of the two handshakes (``u_mem_handshake.u_req_sync.meta`` at -164 ps),
whose crossing exceptions the ``shift`` SDC does not carry.

Clock arrival across the levels
-------------------------------

``func`` mode on the ``4_cts`` database, in ps. The top's own ``clk`` registers
(2,964) have a mean of 447.5 ps at SS and spread over 95.7 ps. Each tile has 1,929
registers, which spread over 12 to 13 ps inside the tile.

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
     - +16.5
     - 56.0
     - +11.6
     - 32.0
     - +13.1
   * - ``u_tile_1``
     - 281.7
     - 463.0
     - +15.4
     - 54.9
     - +10.7
     - 31.1
     - +12.2
   * - ``u_tile_2``
     - 280.7
     - 452.5
     - +4.9
     - 64.4
     - +1.5
     - 34.6
     - +2.8
   * - ``u_tile_3``
     - 277.0
     - 478.9
     - +31.4
     - 70.9
     - +53.0
     - 73.4
     - +45.5
   * - ``u_tile_4``
     - 275.1
     - 476.6
     - +29.1
     - 68.5
     - +50.9
     - 71.3
     - +43.3
   * - ``u_tile_5``
     - 280.2
     - 451.8
     - +4.3
     - 65.0
     - +0.9
     - 35.2
     - +2.1
   * - ``u_tile_6``
     - 281.8
     - 463.0
     - +15.5
     - 55.0
     - +10.7
     - 31.1
     - +12.2
   * - ``u_tile_7``
     - 282.6
     - 464.1
     - +16.6
     - 56.1
     - +11.7
     - 32.1
     - +13.2
   * - SRAMs (3)
     -
     - 303.3
     - -144.2
     - 207.5
     - -93.7
     - 123.2
     - -112.0

Tiles 3 and 4 are clocked 29 to 53 ps after the top's registers and the other tiles
1 to 17 ps after, so the levels are not yet balanced. The SRAMs are clocked early
on purpose by the top's tree. The largest clock slew at a register clock pin is
44.0 ps at TT (the top's registers), against the sign-off limit of 60 ps. Inside the
tiles it is 15.8 ps at TT, 21.3 ps at SS and 13.4 ps at FF.

The SDC's port budgets count from the mean over every register that the session
sees. Flat, that mean takes in the tiles' registers (461.5 ps at SS against the
top's own 447.5 ps), and the port reference lands on a tile register
(``u_tile_1/u_gradient.delayed[3][73]`` at SS). Port slack in this check is
therefore measured from a reference about 14 ps later than sign-off's.

Deliberate failure
------------------

The same run on the ``4_cts`` database with the SPEF of ``u_tile_5`` left out
(``FLAT_OMIT_SPEF=u_tile_5``) fails, although its setup slack alone stays at +2.1 ps:

::

   NOTE u_tile_5 is read without parasitics
     drivers without parasitics: 30064
     drivers with loads left out: 529
     drivers without a load (not counted): 1562
   FLAT TIMING FAIL func SS: 30593 drivers not fully annotated

Without its wires, tile 5's registers are clocked 44 ps before the top's, not 4 ps
after, so its timing is wrong in both directions while the slack looks clean.

A missing final file stops the check before any session:

::

   FLAT TIMING FAIL: missing input build/flow/iqc_top/results/asap7/iqc_top/base/6_final.v build/flow/iqc_top/results/asap7/iqc_top/base/6_final.spef

and a session cut off by ``FLAT_TIMEOUT=20`` fails with "timed out after 20 s".

Not run
-------

The check has not yet run on the top's ``6_final.v`` and ``6_final.spef``, which
are the files it is meant for. That run, in all five sessions, replaces every
figure above. Signal integrity, coupling
capacitance (the SPEF is read grounded) and SRAM corners other than typical are not
covered.
