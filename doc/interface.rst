PIPIRIMA-IQC interface
======================

This page gives what is seen at the ports and registers of ``iqc_top`` and
``iqc_tile``. Widths are for ``TAPS = 3``; a formula follows where a width depends
on ``TAPS``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - north
     -
     - compute clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - compute reset, active low, at least 2 ``clk`` periods; at power-up low until
       three ``apb_pclk`` edges after ``apb_presetn`` falls
   * - ``adc_valid``
     - in
     - 1
     - west
     - ``clk``
     - vector valid
   * - ``adc_data``
     - in
     - 128
     - west
     - ``clk``
     - lane ``j`` in bits ``16j+15:16j``, I in the high byte, Q in the low byte
   * - ``eq_valid``
     - out
     - 1
     - east
     - ``clk``
     - output vector valid
   * - ``eq_data``
     - out
     - 160
     - east
     - ``clk``
     - lane ``j`` in bits ``20j+19:20j``, ``oI`` high, ``oQ`` low; holds through
       bubbles
   * - ``tx_in``
     - in
     - 129
     - east
     - ``clk``
     - TX baseband bus from the east neighbour
   * - ``tx_out``
     - out
     - 129
     - west
     - ``clk``
     - ``tx_in`` two edges later
   * - ``apb_pclk``
     - in
     - 1
     - north
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - north
     - async
     - APB reset, active low, at least 2 ``apb_pclk`` periods
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - ``apb_pclk``
     - AMBA 3 APB controls
   * - ``apb_paddr``
     - in
     - 16
     - north
     - ``apb_pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - ``apb_pclk``
     - read data in the cycle that ``apb_pready`` is high for a read, else 0
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - north
     - ``apb_pclk``
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     -
     - scan chains; ``scan_out`` is tied low in the RTL and rewired by the flow

Tile ports
----------

All tile ports are in the ``clk`` domain. ``nbr_in`` and ``nbr_out`` are on the
upstream and downstream sides of the tile; all others are on the loop edge, which
faces the central strip.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered at the pin
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 16
     - sample, I in bits 15:8
   * - ``phs_lane``
     - in
     - 10
     - lane phase
   * - ``tap_coef``
     - in
     - ``48 TAPS`` = 144
     - tap ``k`` in bits ``48k+47:48k``: ``a`` in ``[11:0]``, ``b`` in ``[23:12]``,
       ``c`` in ``[35:24]``, ``d`` in ``[47:36]`` of that slice
   * - ``cfg_qam16``, ``cfg_adapt``
     - in
     - 1 each
     - slicer mode and adaptation enable
   * - ``grd_valid``, ``grd_adapt``
     - out
     - 1 each
     - gradient valid, and valid with adaptation on
   * - ``grd_terms``
     - out
     - ``44 TAPS`` = 132
     - tap ``k`` in bits ``44k+43:44k``: ``lin_re`` ``[10:0]``, ``lin_im``
       ``[21:11]``, ``img_re`` ``[32:22]``, ``img_im`` ``[43:33]``
   * - ``grd_perr``
     - out
     - 12
     - phase error
   * - ``out_valid``, ``out_data``
     - out
     - 1, 20
     - output sample, ``oI`` in bits 19:10
   * - ``nbr_in``
     - in
     - ``40 (TAPS-1)`` = 80
     - slot ``m`` in bits ``40m+39:40m`` is lane ``j-1-m``: ``y`` in ``[19:0]``
       (``yI`` high), ``z`` in ``[39:20]`` (``zI`` high)
   * - ``nbr_out``
     - out
     - ``40 (TAPS-1)`` = 80
     - slot 0 is this lane's derotated pair (registered), slot ``m+1`` is ``nbr_in``
       slot ``m`` (combinational feedthrough)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, unregistered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan chains

APB transfers
-------------

The register file is an AMBA 3 APB slave on ``apb_pclk``. Its outputs come from
registers. The slave looks at the bus at each rising edge of ``apb_pclk``:

* At an edge with ``apb_psel`` and ``apb_penable`` high and ``apb_pready`` low, the
  slave decides the access. If the access completes, ``apb_pready`` is set at this
  edge together with ``apb_prdata`` and ``apb_pslverr``, and a write takes effect at
  this edge. If it waits, ``apb_pready`` stays low and the slave decides again at the
  next edge.
* At the edge after ``apb_pready`` was set, ``apb_pready``, ``apb_pslverr`` and
  ``apb_prdata`` clear.

A plain register access therefore takes a setup cycle and two access cycles. An
access that waits takes more.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - R
     - ``0x49510000 + TAPS``
     - identification and tap count
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] 16-QAM, [1] adaptation on, [2] carrier loop on, [3] history freeze,
       [6:4] ``mu``, [10:8] ``kp``, [14:12] ``ki``; other bits read 0
   * - 0x0008
     - ``HIST_INTERVAL``
     - RW
     - 0
     - [15:0] snapshot interval ``N`` in valid vectors, 0 is off
   * - 0x000C
     - ``FREQ_INIT``
     - RW
     - 0
     - [23:0] frequency loaded by the frequency load command
   * - 0x0010
     - ``COMMAND``
     - W
     -
     - [0] apply, [1] tap load, [2] frequency load, [3] capture start; reads 0
   * - 0x0014
     - ``STATUS``
     - R
     - 0
     - [0] settings loaded, [1] capture busy, [2] capture done, [3] history frozen,
       [4] transfer busy
   * - 0x0100 + 4i
     - ``TAP_INIT[i]``
     - RW
     - 0x400 for i = 0, else 0
     - [11:0] initial coefficient; ``i = 4k + p`` for tap ``k`` and part ``p``
       (``a``, ``b``, ``c``, ``d``), i below ``4 TAPS``
   * - 0x4000 + 16w + 4s
     - capture window
     - R
     -
     - slice ``s`` (bits ``32s+31:32s``) of capture word ``w``, 0 to 511
   * - 0x8000 + 32w + 4s
     - history window
     - R
     -
     - slice ``s`` (0 to 7) of history word ``w``, 0 to 63
   * - 0x8800
     - ``HIST_PTR``
     - R
     -
     - [5:0] next write pointer, [31:16] next sequence number

Bits that no field names read 0 and ignore writes.

Any other address, a write to a read-only address, and a read of an address that
only ``COMMAND`` accepts answer with ``apb_pslverr`` and read data 0, except that a
read of ``COMMAND`` returns 0 without error.

Register writes and the settings transfer
-----------------------------------------

The settings transfer is busy from the edge at which it starts until the synchronized
acknowledge has returned to zero on both of its lines (``STATUS`` bit 4). Each
transfer carries a new tag, and only the acknowledge line of that tag answers it
(specification, Settings and commands).

* A write to ``CTRL``, ``HIST_INTERVAL``, ``FREQ_INIT`` or ``TAP_INIT`` while the
  transfer is busy waits until it is not, then completes. So the registers are
  stable while the compute side copies them, and a write is never lost or split.
* A write to ``COMMAND`` with the synchronized loaded flag clear answers at once with
  an error and does nothing.
* Otherwise a ``COMMAND`` write waits until the transfer is not busy, then starts a
  transfer that carries all registers and bits [3:1] of the write data, and completes
  (``apb_pready`` set) at the edge at which its own synchronized acknowledge is first
  seen. Its commands have then acted. Bit 0 needs no action of its own: every
  ``COMMAND`` write applies the registers.
* While the synchronized loaded flag is clear, the transfer is not busy and the
  ``apb_pclk`` reset ended at least two edges before, the APB side starts a transfer
  with no command bits. This repeats until the flag is set.
* Every other access completes at the edge that decides it, except window reads,
  which follow the memory handshake.

Memory windows
--------------

A window read is passed to the ``clk`` side by the memory handshake. It waits while
an earlier memory acknowledge is still set on either line, starts by setting the
request with the held address and a new tag, and completes at the edge at which the
synchronized acknowledge of that tag is first seen, with the read data. The ``clk`` side reads the RAM in three edges: RAM
inputs registered, RAM read, data register and acknowledge.

.. list-table::
   :header-rows: 1

   * - request meets
     - outcome
   * - a capture window read while capture busy reads 1
     - error at once, no RAM access
   * - a history window or ``HIST_PTR`` read while history frozen reads 0
     - error at once, no RAM access
   * - any window read or ``COMMAND`` write while loaded reads 0
     - error at once
   * - a capture start, while a capture window read is in flight
     - cannot happen: the APB is serial and ``COMMAND`` is the only way to start
   * - a snapshot, while a history read is in flight
     - cannot happen: reads are accepted only while frozen, the freeze bit changes
       only by a transfer, and a read restarted after a compute reset completes
       before the repeated transfer applies
   * - a compute reset, while a window read is in flight
     - if the read's acknowledge has risen, it stays set until the request drops, and
       the read completes at the edge at which it is first seen, with the word read
       before the reset (for ``HIST_PTR``, the pointer and sequence number from
       before it). Otherwise the ``clk`` side takes the read up again when the reset
       ends and the read completes with the word read after the reset. Either way
       the read data register holds from the acknowledge until the read completes
   * - a compute reset, while a transfer is in flight
     - the transfer is applied again when the reset ends, commands included. If an
       APB reset comes as well, the ``clk`` side applies the transfer again only while
       it still sees the request, with the registers and command bits that the APB
       side holds at that edge (after the APB reset, their defaults and no commands)
   * - a compute reset, while a ``COMMAND`` write waits for a busy transfer
     - the write answers with an error once the synchronized loaded flag is
       clear, and its commands do not act
   * - a register write during or just after a compute reset
     - waits while the repeated transfer is busy, then completes
   * - an APB reset, while a transfer or read is in flight
     - the bus access is abandoned; the ``clk`` side finishes and drops its
       acknowledge when it sees the request clear

First cycle after a reset
-------------------------

* After ``apb_presetn`` ends (its synchronizer included), the first access sees the
  reset values. ``STATUS`` reads ``loaded`` as 0 for two edges, so a window read or a
  ``COMMAND`` write in those edges answers with an error.
* After ``rst_n`` ends, ``adc_valid`` is ignored and window reads and ``COMMAND``
  writes answer with an error until the repeated transfer has set the loaded flag.
  Register reads are not affected, and a register write waits while the repeated
  transfer is busy.
