PIPIRIMA-IQC specification
==========================

PIPIRIMA-IQC compensates receiver IQ imbalance and carrier frequency offset in one
receive chain of the E-band backhaul modem. Every cycle of the 1.1 GHz compute clock
it takes a vector of eight 8-bit I/Q samples from the timing-recovery resampler,
derotates each sample with a numerically controlled oscillator (NCO), filters the
result with a widely linear FIR whose taps adapt by sign-error LMS, and hands eight
10-bit I/Q samples to the equalizer. Eight lanes at 1.1 GHz carry 8.8 GBd at one
sample per symbol, and the block takes a new vector in every cycle.

The block is built as a top level (``iqc_top``) that holds eight copies of one
hardened lane tile (``iqc_tile``, instances ``u_tile_0`` to ``u_tile_7``, lane index
equal to the suffix) and three SRAMs. The tap count is the package parameter
``TAPS`` of ``iqc_pkg`` (3 to 5). Everything in this document is written for the
chosen value, ``TAPS = 3``, and every width that depends on it is given as a
formula as well.

This specification is the reference for the RTL, the Python model in ``model/``
and the testbench. Where it and the architecture plan differ, this document wins.

Number formats
--------------

All values are two's complement unless marked unsigned. ``>>`` is an arithmetic
shift right. "Round half up" of ``v`` by ``n`` bits is ``(v + 2^(n-1)) >> n``.
``sat(v, n)`` clamps ``v`` to ``[-2^(n-1), 2^(n-1)-1]``.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - scale and meaning
   * - input sample ``r = rI + j rQ``
     - 8 + 8
     - integers -128 to 127, from ``adc_data``
   * - lane phase ``p``
     - 10, unsigned
     - ``p[9:8]`` quadrant, ``p[7:0]`` table index, angle ``2 pi (p + 0.5) / 1024``
   * - table entry ``T[i]``
     - 10, unsigned
     - ``T[i] = min(1023, floor(1023 sin(pi/2 (i + 0.5)/256) + 0.5))``, i = 0 to 255
   * - cosine ``c``, sine ``s``
     - 11
     - quadrant-folded table entries, -1023 to 1023 (1.0 = 1024)
   * - derotator products
     - 18
     - ``rI c``, ``rQ s``, ``rQ c``, ``rI s``
   * - derotated samples ``y``, ``z``
     - 10 + 10 each
     - half an input LSB per unit; ``|yI|, |yQ|, |zI|, |zQ| <= 362``
   * - coefficient
     - 12
     - Q1.10, -2.0 to 2047/1024; pass-through tap is 1024 (0x400)
   * - FIR product
     - 22
     - coefficient times a derotated component
   * - FIR full-precision sum
     - 26
     - sum of ``4 TAPS`` products for each of I and Q
   * - output sample ``o``
     - 10 + 10
     - ``sat(round half up(sum by 10 bits), 10)``, same scale as ``y``
   * - slicer error ``e``
     - 11 + 11
     - ``o - d``
   * - gradient term
     - 11
     - four a tap, sums of two signed derotated components
   * - phase error ``perr``
     - 12
     - ``qI eQ - qQ eI``
   * - reduced gradient ``G``, reduced phase error ``E``
     - 14, 15
     - sums over the eight lanes
   * - tap accumulator
     - 24
     - coefficient is bits ``[23:12]``; saturating
   * - NCO phase ``P``, frequency ``F``, proportional term ``Pr``, step ``S``
     - 24 each
     - ``2^-24`` turn per unit a sample; ``P``, ``F`` and ``S`` wrap modulo ``2^24``

Lane tile
---------

Lane ``j`` processes sample ``j`` of each vector. Tap ``k`` of lane ``j`` needs the
derotated samples of lane ``j - k`` of the same vector, or, for ``j - k < 0``, lane
``8 + j - k`` of the previous valid vector. Neighbour samples come from the upstream
tiles through the ``nbr_in`` and ``nbr_out`` feedthroughs, and the ring register in
the top closes the ring with a one-vector delay.

Derotator
~~~~~~~~~

The sine and cosine come from the registered lane phase ``p`` (quadrant
``q = p[9:8]``, index ``i = p[7:0]``):

.. list-table::
   :header-rows: 1

   * - q
     - s
     - c
   * - 0
     - ``T[i]``
     - ``T[255-i]``
   * - 1
     - ``T[255-i]``
     - ``-T[i]``
   * - 2
     - ``-T[i]``
     - ``-T[255-i]``
   * - 3
     - ``-T[255-i]``
     - ``T[i]``

From the four products we form two samples. ``y = r e^(-j theta)`` is the derotated
sample. ``z = conj(r) e^(-j theta)`` is the derotated image, which the image taps
need because receiver imbalance acts before derotation: with
``r = K1 s e^(j theta) + K2 conj(s) e^(-j theta)``, ``z`` contains
``K1* conj(s) e^(-j 2 theta)``, the same rotating term as ``y``, so a fixed image
tap cancels it whatever the carrier offset.

::

   yI = (rI c + rQ s + 256) >> 9        zI = (rI c - rQ s + 256) >> 9
   yQ = (rQ c - rI s + 256) >> 9        zQ = (-rQ c - rI s + 256) >> 9

No saturation is needed because ``T[i] + T[255-i] <= 1447``.

Widely linear FIR
~~~~~~~~~~~~~~~~~

Tap ``k`` holds a linear coefficient ``a_k + j b_k`` and an image coefficient
``c_k + j d_k``, each part 12-bit Q1.10. With ``(y_k, z_k)`` the derotated pair of
lane ``j - k``::

   sumI = sum over k of ( a_k yI_k - b_k yQ_k + c_k zI_k - d_k zQ_k )
   sumQ = sum over k of ( a_k yQ_k + b_k yI_k + c_k zQ_k + d_k zI_k )
   oI = sat((sumI + 512) >> 10, 10)      oQ = sat((sumQ + 512) >> 10, 10)

There are ``8 TAPS`` multipliers a lane (24 at three taps). The sum is exact; the
rounding and the saturation happen once, at the output register.

Slicer
~~~~~~

The slicer mode comes from ``cfg_qam16``. Decision levels are fixed in the output
scale.

.. list-table::
   :header-rows: 1

   * - mode
     - decision ``dI`` (``dQ`` alike)
   * - QPSK
     - ``oI >= 0 ? 128 : -128``
   * - 16-QAM
     - ``oI >= 128 ? 192 : oI >= 0 ? 64 : oI >= -128 ? -64 : -192``

The error is ``e = o - d``. The quadrant signs are ``qI = (oI >= 0) ? 1 : -1`` and
``qQ`` alike, and the phase error is ``perr = qI eQ - qQ eI``. A positive ``perr``
means the output leads the decision, and the loop then raises the NCO phase.

Gradient
~~~~~~~~

Sign-error LMS needs ``csgn(e) conj(x)`` for every tap sample ``x``, where
``csgn(e) = sI + j sQ`` with ``sI = (eI < 0) ? -1 : 1`` and ``sQ`` alike. For tap
``k``, the four 11-bit terms are::

   lin_re = sI yI_k + sQ yQ_k          img_re = sI zI_k + sQ zQ_k
   lin_im = sQ yI_k - sI yQ_k          img_im = sQ zI_k - sI zQ_k

The samples are those that formed the output, delayed to meet its error.

Tile pipeline
~~~~~~~~~~~~~

Cycle 0 is the edge at which the sample enters the tile's input register. Each
stage has its own valid bit, which follows ``smp_valid`` down the pipeline; every
data register below loads in every cycle unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - edge
     - registers loaded
   * - -1
     - ``phs_lane`` into the phase register; ``tap_coef`` into the coefficient register
       and ``cfg_`` into the configuration register load every cycle, so they are
       one edge behind the ports
   * - 0
     - sample input register and its valid; sine and cosine register, from the phase
       register
   * - 1
     - the four derotator products (the RTL may keep them in carry-save form)
   * - 2
     - ``y`` and ``z``, rounded; driven on ``nbr_out`` slot 0
   * - 3
     - FIR sample registers: own pair and the ``TAPS-1`` pairs from ``nbr_in``
   * - 4, 5
     - FIR products, two stages; the products of edge 4 use the coefficient register
       as it stands after edge 3
   * - 6
     - full-precision sums
   * - 7
     - round and saturate: output register, ``out_valid`` and ``out_data``
   * - 8
     - error ``e``, signs ``qI``, ``qQ``; tap samples delayed from edge 3
   * - 9
     - ``grd_perr``, ``grd_valid`` and ``grd_adapt`` (every cycle); ``grd_terms``
       (see below)

``grd_terms`` load only when the edge-8 valid is set and the configuration
register's adaptation bit is set, through the tile's clock gate. ``grd_adapt`` loads
in every cycle as the AND of those two bits, so it is set exactly at the edges at
which fresh terms were loaded, and the top adapts only on terms that were computed
with adaptation on. ``grd_valid``, ``grd_adapt`` and ``grd_perr`` are never gated,
since the carrier loop runs with adaptation off.

Tile ports and widths
~~~~~~~~~~~~~~~~~~~~~

The full port list is in the interface description. Every tile port except
``nbr_in``, ``nbr_out`` slots 1 and up, and ``scan_en`` comes from or goes to a
register next to its pin, so each crossing between tile and top has a full cycle.
Neighbour slot ``m`` of ``nbr_in`` carries lane ``j-1-m``; ``nbr_out`` slot 0 is the
tile's own edge-2 register and slot ``m+1`` is ``nbr_in`` slot ``m`` passed through
with buffers only. At ``TAPS = 3`` the neighbour buses are 80 bits each way and a
pair takes 40 bits.

Top level
---------

Vector timing
~~~~~~~~~~~~~

We number the top's edges from the edge ``a`` at which a vector enters the ADC
input register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - a
     - ADC input register, ``adc_valid`` AND the settings-loaded flag
     - west column
   * - a+1
     - feeder stage 1; capture RAM write data
     - west column
   * - a+2
     - feeder stage 2, one group beside each tile
     - strip
   * - a+3
     - tile cycle 0
     - tile
   * - a+6
     - ring register (tile cycle 3 of the same vector)
     - west column
   * - a+10
     - tile output register (tile cycle 7)
     - tile
   * - a+11
     - east collector register, drives ``eq_valid`` and ``eq_data``
     - east edge
   * - a+12
     - tile gradient register (tile cycle 9)
     - tile

The forward latency from ``adc_`` to ``eq_`` is 11 edges. The collector of lane
``j`` loads only when that lane's ``out_valid`` is set, so ``eq_data`` holds its last
valid value through bubbles; ``eq_valid`` is lane 0's collector valid.

Ring register
~~~~~~~~~~~~~

The ring register holds lanes ``9-TAPS`` to 7 (6 and 7 at three taps) of the last
valid vector, in the layout of tile 7's ``nbr_out``, and drives tile 0's ``nbr_in``.
It loads at edge a+6 from tile 7's ``nbr_out`` when the derotated sample is valid
(the top keeps its own copy of the valid for edges a+3 to a+5). A flag, cleared by
reset and set by the first load, forces its output to zero until then.

Reduction
~~~~~~~~~

At edge a+13 (tile cycle 10) the lanes are summed in pairs (0+7, 1+6, 2+5, 3+4)
beside each pair. At a+14 (cycle 11) the two western pair sums (pairs 0 and 1) and
the two eastern ones (pairs 2 and 3) are added into two half sums, and at a+15
(cycle 12) the half sums are added at the strip centre. Every term and the phase
error are reduced; the reduced valid and the reduced adaptation bit are the AND over
the lanes.

The half-sum stage takes one of the loop's three spare cycles as a repeater stage.
On the routed top without it, the final reduction's paths crossed half the strip and
an adder tree in one cycle and missed setup by 275 ps, and the placer drew the final
adders away from the strip centre towards the western pairs. With it, no stage
carries an adder across more than a quarter of the strip.

Tap accumulators, loop filter and NCO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All of these update at edge a+16 (cycle 13) in a single cycle, with no multicycle
exception. The shift of each reduced term by ``mu`` and the two loop gains on ``E``
are applied one edge earlier, where the final reduction registers its sums, with
``mu``, ``kp`` and ``ki`` as they stand at that edge. The single-cycle loops then hold
only an add and, for the taps, the saturation.

Each tap has four 24-bit accumulators (``a``, ``b``, ``c``, ``d``). With the reduced
term ``G`` of the same part (``a`` takes ``lin_re``, ``b`` ``lin_im``, ``c`` ``img_re``
and ``d`` ``img_im``) and the step shift ``mu`` (0 to 7)::

   on a tap load command:         acc = init << 12
   else if reduced adapt is set:  acc = sat(acc - (G << mu), 24)
   else:                          acc holds

The loop filter, with the reduced phase error ``E`` and the gain shifts ``kp`` and
``ki`` (0 to 7)::

   on a frequency load command:          F = init, Pr = 0
   else if reduced valid and loop on:    F = F + (((E << ki) + 128) >> 8)
                                         Pr = ((E << kp) + 4) >> 3
   else if reduced valid and loop off:   Pr = 0, F holds
   else:                                 F and Pr hold
   S = F + Pr, always (a register loaded from the next values of F and Pr)

The gains are scaled for the loop delay. At full QPSK level the reduced phase error
is about 2048 for each radian of phase error, and one unit of ``Pr`` or ``F`` turns
the phase by 8 units of ``2^-24`` turn a vector, so the proportional path corrects
about ``0.0061 x 2^(kp-3)`` of the phase error a vector and the integral path adds
``0.0061 x 2^(ki-8)`` a vector squared. With the 16-cycle loop delay, a first-order
loop is stable below about 0.1 a vector, which is ``kp = 7`` at full level, and a
well-damped second-order loop wants the integral gain near a quarter of the square
of the proportional gain (``kp = 5`` with ``ki = 3``, for example). An unscaled
integrator (``ki = 0`` adding ``E`` itself) would be 30 times too strong for any
stable setting of ``kp``.

The NCO phase ``P`` steps by ``8 S`` at every edge that follows a valid vector in the
ADC input register. The lane phase register of lane ``j`` loads
``(P + j S)[23:14]`` every cycle. A vector in the ADC input register after edge
``a`` therefore meets ``P(a) + j S(a)`` at the derotator, which counts every valid
vector before it and no other.

At edge a+17 (cycle 14) the coefficient register (``acc[23:12]`` of every
accumulator) and the lane phase registers load at the strip centre. They drive the
tiles' ``tap_coef`` and ``phs_lane``.

Loop latency
~~~~~~~~~~~~

A sample in the tile input register at cycle 0 reaches:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
   * - tile gradient and phase-error register
     - 9
   * - pair reduction
     - 10
   * - half sums
     - 11
   * - final reduction
     - 12
   * - tap accumulators, ``F``, ``Pr``, ``S``
     - 13
   * - coefficient and lane phase registers
     - 14
   * - tile phase and coefficient registers
     - 15
   * - tile sine and cosine register
     - 16

The loop latency is therefore 16 cycles against the bound of 18. The vector that
enters the tile input register at cycle 16 is the first derotated with a phase that
the sample affected. New coefficients reach the tile's coefficient register at
cycle 15, and are first used by the vector that entered at cycle 12.

TX pipeline
~~~~~~~~~~~

``tx_out`` is ``tx_in`` delayed by exactly two ``clk`` edges, through a register at
the east edge and one at the west edge. These registers have no reset.

Settings and commands
~~~~~~~~~~~~~~~~~~~~~

Every field that the compute logic reads has a ``clk``-domain copy in
``iqc_settings``, loaded together from the APB registers by one four-phase
handshake transfer and applied at one ``clk`` edge. The fields are the ``CTRL``
register, ``HIST_INTERVAL``, ``FREQ_INIT`` and every ``TAP_INIT``, plus the command
bits of a ``COMMAND`` write. The APB registers stay stable while a transfer is in
flight, because writes to them wait (see the interface description).

The request carries a tag bit, held with it, which the APB side flips each time it
raises a new request. The acknowledge has two lines, one for each tag value. The
``clk`` side of the transfer, with ``req_s`` the synchronized request:

1. At the edge ``e`` at which ``req_s`` is set and both acknowledge lines and the
   apply state are clear, the copies and the tag load, the settings-loaded flag is
   set and the command bits load into a one-cycle command register.
2. At ``e+1`` the commands act: tap load, frequency load, capture start.
3. At ``e+2`` the acknowledge line of the tag is set.
4. At the first edge with ``req_s`` clear, a set acknowledge line clears.

The APB side completes a transfer only on the synchronized line of its own tag, and
either line keeps the transfer busy. The tag is needed because a compute reset
clears the acknowledge while the request can still be up. The ``clk`` side then
accepts the same request again after the reset and acknowledges it a second time,
and that second acknowledge can arrive after the APB side has completed the
transfer on the first one and raised the next request. It arrives on the old tag's
line, so it cannot complete the next transfer. The memory handshake uses the same
tag and two lines, but a compute reset keeps a set memory acknowledge line until the
request drops, and the memory request's synchronizer runs through the reset. A window
read that was answered is therefore never answered again, and its read data register,
which loads at the answering edge, holds until the APB side has completed the read. A
read that was not answered yet when the reset came is accepted again after it.

The tiles' ``cfg_qam16`` and ``cfg_adapt`` are driven from the copies, so every
tile's configuration register loads the change at ``e+1``, and the top's loop
filter uses the new gains from ``e+1`` as well.

Capture
~~~~~~~

A capture start command clears the capture-done flag, sets the busy flag and clears
the word counter at ``e+1``. While busy, each valid vector in the ADC input register
is written into the capture RAMs: words 0 to 255 into RAM 0, 256 to 511 into RAM 1,
at the RAM edge after feeder stage 1 loads it. After the 512th write command the busy
flag clears and the done flag sets. A start command while busy restarts the capture.

History
~~~~~~~

With ``HIST_INTERVAL = N`` not zero and the freeze bit clear, a counter counts valid
vectors in the ADC input register and triggers a snapshot at every ``N``-th: at a
valid vector with the count plus one at least ``N``, the count returns to zero and a
snapshot is taken, otherwise it counts up. Otherwise, with ``N`` zero or the
freeze bit set, the count holds. At the trigger edge the snapshot register loads the
coefficient register (the value driving ``tap_coef``), ``F``, ``P`` and the sequence
number as they stand before that edge, the sequence number and the write pointer
increment, and at the next edge the RAM writes the word at the old pointer. The 64
words form a ring.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[48k+47:48k]``
     - tap ``k``, in the layout of ``tap_coef``
   * - ``[215:192]``
     - ``F``
   * - ``[239:216]``
     - ``P``
   * - ``[255:240]``
     - sequence number

At ``TAPS = 3`` bits 144 to 191 are zero and the other fields keep their places. At
``TAPS = 5`` a snapshot needs 304 bits and takes two consecutive words, so the ring
holds 32 snapshots. The first word, at the old pointer, holds taps 0 to 3, ``F``,
``P`` and the sequence number in the places of the table, and the second holds tap 4
in bits 47:0, the rest zero. The pointer advances by two. A trigger at the edge that
issues the second word is dropped and the count goes on, so at ``N = 1`` snapshots
are two valid vectors apart.

With the freeze bit set no snapshot is triggered. The frozen status bit sets one
edge after the freeze bit is applied and no RAM write is pending, so a set status
bit means that writing has stopped. It clears when the freeze bit clears.

Clocks, crossings and resets
----------------------------

Clock domains
~~~~~~~~~~~~~

``clk`` (909 ps) clocks the tiles and all of the top except the APB register file.
``apb_pclk`` (10 ns) is asynchronous to it. Signals cross only through these paths:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - path
   * - APB registers
     - settings copies
     - settings handshake (request synchronized into ``clk``, data held)
   * - APB window request and address
     - memory read logic
     - memory handshake (request synchronized, address held)
   * - memory read data
     - ``prdata``
     - held in a ``clk`` register while the memory acknowledge is set
   * - loaded, capture busy, capture done, history frozen
     - ``STATUS``
     - two-flop synchronizers, one each

Every synchronizer is ``iqc_sync``: two flip-flops in the destination domain, reset
to zero by the destination domain's reset. A change reaches the destination's logic
at the third destination edge after it: the two flip-flops take it at the first two,
and the logic acts on it at the third. That is the edge at which a synchronized
signal is set or first seen.

Both clocks run continuously at these periods, and the crossings are designed for
this ratio only.

Resets
~~~~~~

Every flip-flop has a synchronous reset or none, because ASAP7's scan flip-flop has
no asynchronous one. ``rst_n`` and ``apb_presetn`` each pass through a two-stage
``iqc_reset_sync`` in their own domain. The compute reset then passes through one
register beside each tile and the tile's own register at its ``rst_n`` pin. The
top's own logic takes the synchronized reset through two registers as well, so the
top and every tile enter and leave reset at the same edge. A vector or a gradient in
flight when the reset comes is then dropped everywhere at once, and none leaves the
pipeline after the reset has ended. The collectors have no reset, so at the first
reset edge ``eq_data`` can change once while ``eq_valid`` is low.

Reset reaches the control state, the valid bits and the loop state, and no other
data register.

.. list-table::
   :header-rows: 1

   * - state
     - reset value
   * - every valid bit, the ring flag, command register, acknowledges (a compute reset
       keeps a set memory acknowledge until its request drops), requests
     - 0
   * - ``P``, ``F``, ``Pr``, ``S``
     - 0
   * - tap accumulators
     - pass-through: tap 0's ``a`` is ``0x400 << 12``, every other is 0
   * - settings copies
     - the APB registers' reset values, with the settings-loaded flag clear
   * - capture busy and done, history counter, pointer, sequence number, frozen flag
     - 0
   * - APB registers
     - as listed in the interface description

Every clock gate whose registers have a reset is open while its domain's reset is
asserted, so gated registers see the reset edge however their enable stands.

A compute reset alone (``rst_n`` with ``apb_presetn`` high) clears the settings
copies to their defaults with the loaded flag clear. While the flag is clear,
``adc_valid`` is ignored, memory windows and ``COMMAND`` answer with an error, and
the APB side repeats a transfer of its current registers, with no command bits,
until the flag is set. The compute side thus returns to the settings that the APB
registers show. A transfer that was in flight when the reset came is applied again
once the reset ends, commands included.

An APB reset alone (``apb_presetn`` with ``rst_n`` high) returns the APB registers
to their defaults and leaves the settings copies and all compute state as they are.
No transfer starts, because the loaded flag is still set. ``STATUS`` is valid two
``apb_pclk`` edges after the reset ends; until then ``loaded`` reads 0, so window and
command accesses answer with an error.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asynchronous. A low level of two ``clk`` periods covers at least one
edge of the first synchronizer stage with full setup and hold, and from there the
pulse travels unchanged in length through the synchronizer, the distribution
register and the tile's pin register. One edge of internal reset is enough for
every register, including gated ones, whose gates open on the asserted reset.
Nothing in the compute domain needs more: valid bits clear at once, handshakes
resume from the level of the request, and the settings return by the repeated
transfer. The minimum length of ``rst_n`` is therefore two ``clk`` periods (1.82 ns),
and the minimum length of ``apb_presetn`` is two ``apb_pclk`` periods (20 ns) by the
same argument. Both resets together need each its own minimum.

At power-up the APB side's request is undefined until the APB logic has seen its
reset, which is three ``apb_pclk`` edges after ``apb_presetn`` falls. If the compute
side left reset before that, it could accept a transfer of undefined settings and set
the loaded flag. So at power-up ``rst_n`` must stay low until at least three
``apb_pclk`` edges after ``apb_presetn`` fell. Later resets of either domain alone
need no order, because the other domain's side of each handshake is then defined.
The four-state reset simulation found this case.

After the compute reset ends, ``adc_valid`` is ignored until the repeated transfer
has set the loaded flag. After a compute reset alone this takes at most four
``apb_pclk`` periods from ``rst_n`` rising.

Clock gating, scan and Vt
-------------------------

Clock gates are explicit ``iqc_clock_gate`` instances, a wrapper of the kit's ICG
with its test enable on ``scan_en``. The enable of a gate whose registers have a
reset is its function's enable OR the domain's reset; the gradient terms and the
snapshot register have no reset, so their gates follow the function alone:

.. list-table::
   :header-rows: 1

   * - registers
     - enable
   * - tile gradient terms
     - edge-8 valid AND configuration adaptation bit
   * - tap accumulators
     - reduced adaptation bit OR tap load command
   * - history snapshot register
     - snapshot trigger
   * - APB register banks (control and tap initial values)
     - a write to that bank
   * - settings copies
     - the apply edge of a transfer

Every flip-flop is scanned after synthesis. The tile has two chains and the top
eight; chain ``k`` of the top runs through tile ``k``'s two chains and a segment of
the top's own registers, and the APB-domain segment sits behind a lockup latch.
``scan_en`` is a buffered net with no register. Both modes hold it constant, so the
top's flow leaves its setup against ``clk`` untimed (a 364 ps budget at 1.1 GHz would
otherwise head every repair) and times its hold. At the top its tree is built by
location before the resizer runs (``flow/scripts/top_scan_enable_tree.tcl``): the
3,587 pins that it reaches after stitching (3,574 scan flip-flops, five clock gates
and the eight tiles) are halved along the longer side of their box into groups of at
most 24 under a BUFx4, those grouped by eight under a BUFx8 and then a BUFx12, and one
BUFx16f drives them all, four levels and 173 buffers. The nets of the top two levels
span the die, so each of their loads farther than 50 um along the path through the
strip gets its own chain of BUFx12 repeaters (13 on the current floorplan). After the
clock tree of run flowJ, five to eight buffers stand between the port and each scan
flip-flop. Left to timing-driven
placement and the resizer, the tree grew up to 30 buffers deep. The scan ports are declared in
the RTL with outputs tied low, and the flow rewires them.

The chains are stitched by location once global placement has placed the
registers. In the tile, the registers are split into two bands of equal count from
south to north, and each band is walked as a serpentine of upright strips. At the
top, the RTL already joins ``scan_in[k]`` to chain 0 of tile ``k`` and that chain's
end to chain 1. The top's clk registers are split into four columns from west to
east, one for each pair of facing tiles, and each column by height into a north part
for the north tile and a south part for the south tile. Each part is walked from the
tile's ``scan_out[1]`` pin to the nearest register, and on to the nearest one left.

.. list-table::
   :header-rows: 1

   * - top chain
     - tile chains
     - top registers
     - ends in
   * - 0 to 6
     - 964 + 965
     - 403 or 404 on clk
     - a clk register
   * - 7
     - 964 + 965
     - 137 on clk, the lockup latch ``scan_lockup_7``, 267 on ``apb_pclk``
     - an ``apb_pclk`` register

The lockup latch is a DLLx1 on ``clk``, open while ``clk`` is low, so the shift into
the APB registers holds for half a period whatever the skew between the two trees.
No chain ends on the first stage of a synchronizer. Since SDFH has only an inverted
output, every register inverts the chain. In ``func``, ``scan_out[7]`` is timed
against ``apb_pclk``, and the path from the latch into the APB registers keeps the
one-period bound of the other crossings.

Clock trees
-----------

The top's tree starts at the ``clk`` pin on the north edge. The tree builder gives
each tile's ``clk`` pin the arrival that makes the tile's registers, after the
insertion delay of its timing view (149 to 171 ps at the slow corner), arrive with
the top's registers. The SRAMs would otherwise join the tiles on the macro tree
without any insertion delay and be clocked about 170 ps before everything else, so
their clock pins are taken off during the build. Afterwards each SRAM is fed from the
register tree, at the level that clocks it about 100 ps before both the registers
beside it and the registers that launch its address, data and enables (the history
RAM's write data comes from registers on the gated snapshot clock), through a BUFx12
next to that branch and repeaters every 40 um. The repeaters follow the open rows:
from the branch to the strip's middle, along the strip, and up or down the channel
beside the SRAM's pin edge, since repeaters on a straight line land on the tiles and
are moved off them by tens of um. The SRAM's inputs then need little of their 50 ps
hold from buffers in the narrow pin channels, and its address and data registers
have several hundred ps of setup to spare. The
clock is estimated on M5 (19 ohm/um) and built with BUFx12 to 60 ps of slew at the
slow corner.

Power grid and bumps
--------------------

The chip's bumps over the block are 16 um pads. Their rows are 50 um apart from
y = 15 um, and their columns 25 um apart from x = 30 um, VDD and VSS alternating
with VDD first, so each supply has a bump every 50 um in both directions
(28 VDD and 24 VSS bumps on the die). The static drop analysis of the top feeds each
bump at the points where the M9 straps of its net pass under its pad, on the pad's
centre line, and counts 5 mW for each SRAM.

LVT cells give the flip-flops and the clock buffers. SLVT is used where slack needs
it, on at most 35% of the cells. On the routed top, the hold ECO gives cells the kit's
RVT variants, slower at the same size and pins, where hold needs it and setup allows:
the clock cells of the accumulators' gated branch, and cells on the paths still short
of hold, launching flip-flops included (``flow/scripts/top_holdswap_eco.tcl``,
``runs/flow_top_fifteenth.rst``). The specification limits SLVT only.

Sizing parameter
----------------

The tap count was set at the first synthesis of the tile, to the value that comes
nearest the estimate of 27,000 cells a tile and 234,000 in all. We synthesized the
tile at each allowed value with the flow's settings (logic cells, buffers and tie
cells aside, as the sign-off size check counts them):

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - tile logic cells
     - flip-flops
     - eight tiles
   * - 3
     - 27,981
     - 1,929
     - 223,848
   * - 4
     - 35,492
     - 2,429
     - 283,936
   * - 5
     - 46,786
     - 2,939
     - 374,288

``TAPS = 3`` is 3.6% over the tile estimate; four taps would be 31% over. The top's
own logic adds about 20,000 cells, so the whole block comes to about 244,000 cells
against the estimate of 234,000. Everything that depends on ``TAPS`` follows from
the package: neighbour width, feedthroughs, ring lanes, tap and gradient buses,
register map and snapshot layout.

Floorplan and outline budget
----------------------------

The RTL is frozen at commit 255881f, and the outline below is fixed from the areas
measured on it. Later RTL changes need a reason from a report, a review or a failing
test. Three have been made since. The half-sum stage of the reduction (see Reduction)
was added for the routed top's setup miss on the final reduction's paths (run record
"Top: the strip's detours, the new floorplan to GDS, and make signoff", What the runs
of this record point to). It adds 344 registers to the strip and leaves the tile as
it was. The handshakes' tag bit and second acknowledge line (see Settings and
commands, commit 00e339a) mend a transfer that completed on an acknowledge that a
compute reset had made the ``clk`` side repeat for the transfer before it. It adds
ten registers to the top and leaves the tile as it was. The memory acknowledge that
a compute reset keeps (see Settings and commands, commit 2a9a00b) mends a ``HIST_PTR``
read whose read data register the ``clk`` side reloaded, for the same read taken up
again after the reset, at the edge at which the APB side took it. It adds no register
and leaves the tile as it was.

The floorplan follows the architecture plan. Two rows of four tiles face each other
across a central strip that holds the top's logic, the south row is placed R180 so
that every loop edge faces the strip, a west column holds the memories, the APB
domain, the ADC input register and the ring register, and an east margin holds the
output collectors, the first TX register and the turn of the neighbour ring. The
channels between tiles and the east margin beside the tiles carry wires only. The
sizes below are for ``TAPS = 3`` and are fixed at RTL freeze from the measured
areas.

Every coordinate is kept on the M4 and M5 track grid (0.048 um) as well as on the
site (0.054 um) and the row (0.27 um). A tile is placed R0 in the north row and R180
in the south row, and its pins land on tracks in both orientations only if its width
is 0.024 um off the track pitch and its height is a whole number of track pitches.
The tile width, the channel and the west column width are therefore multiples of
0.054 um that are 0.024 um off a multiple of 0.048 um, and the strip height is 5.4 um
plus a multiple of 2.16 um.

Tile outline
~~~~~~~~~~~~

Synthesis gives 3,471 um2 of cells with 1,929 flip-flops. The swap to scan flip-flops
adds 0.073 um2 each, so the scan netlist holds 3,612 um2. At 60% the core needs
6,020 um2.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 75.384 x 84.24 um (1,396 sites by 312 rows)
   * - core
     - inset 1.08 um on every side, 73.224 x 82.08 um = 6,010 um2
   * - starting utilization
     - 60.1%
   * - supply
     - M1 and M2 rails, M5 straps 0.12 um wide at a 5.4 um pitch, which are the
       tile's supply pins

The tile's pins sit on its edges as follows (tile frame).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - south (loop edge)
     - M5, two tracks apart, clear of the supply straps
     - ``clk`` at the middle; west of it ``scan_in``, ``smp_``, ``phs_lane``,
       ``cfg_``, ``rst_n`` and the lower half of ``tap_coef``; east of it the upper
       half of ``tap_coef``, ``out_``, ``grd_``, ``scan_en`` and ``scan_out``
   * - west
     - M4
     - ``nbr_in``, bit ``i`` at 3.036 + 0.144 ``i`` um
   * - east
     - M4
     - ``nbr_out``, bit ``i`` at the height of ``nbr_in`` bit ``i``
   * - north
     -
     - none

The 347 loop-edge pins take 347 of the 650 slots. Because ``nbr_out`` slot ``s``
stands at the height of ``nbr_in`` slot ``s``, the neighbour buses cross each channel
straight. The buses start 3 um above the loop edge, which keeps the turn from tile 3
to tile 4 and the wires to and from the ring register about 30 um long.

Top outline
~~~~~~~~~~~

The top's own logic synthesizes to 3,040 um2 with scan (21,344 cells, 3,574
flip-flops, with the half-sum stage). Its utilization is that area over the
placeable area, which is the sum of the rows left once the tiles, the SRAMs, their
halos and the keep-outs are cut away. The halo is 1.6 um beside every macro and none
above or below. The strip's outermost row on each side is cut along the tiles (one
row of 0.27 um): a rail on the tiles' edge touches their M2 obstruction, and the M5
straps, which end at the tiles, drop no via to it, so those rails were fed only from
the channels (37% VSS drop on the first routed top). The keep-outs are the channels
between tiles and the east margin beside the tiles. They have no rows, so no cell can
be placed there and their tracks stay free for the wires that cross them.

.. list-table::
   :header-rows: 1

   * - part
     - width (um)
     - height (um)
     - placeable (um2)
   * - west column ``Wc``
     - 42.552
     - 180.36
     - 2,523 (the middle and the strip mouth, the capture RAM channel and the
       history RAM channel)
   * - four tiles ``4 Wt`` and three channels ``3 w``
     - 4 x 75.384 + 3 x 3.24
     -
     - 3,530 in the strip (42 of its 44 rows), none in the channels
   * - strip ``h``
     -
     - 11.88
     -
   * - east margin ``We``
     - 7.02
     - 180.36
     - 177 (the strip's end 84, TX column of 2.7 x 35.1 um 93)
   * - core
     - 361.908
     - 2 x 84.24 + 11.88 = 180.36
     - 6,230
   * - die (1.08 um margin)
     - 362.988
     - 182.52
     - ratio 1.99

The top thus starts at 48.8%, and 54% is not met. The strip's routing sets its
height, and the strip sets the start (below).

The strip is sized first. It holds the feeders' second stage, the pair, half and
final reductions, the loop core and the collectors. At 5.4 um the strip had 1,681 um2
of rows for all of this, and the placer moved the loop core into the west column, so
that the loop paths crossed the die twice. The strip height comes in steps of
2.16 um. A 9.72 um strip (2,857 um2) started the top at 53.1% before the half-sum
stage and at 56.0% with it, but it was 86% full after the tree (95 to 99% in the loop
core) and its detailed route never converged. Its global route of the current RTL
missed setup by 384 ps, because the strip and M6 beside it lacked horizontal tracks
and the router sent the long nets over the tiles. The 11.88 um strip has eight more
rows and 22% more horizontal tracks of its own, and on its global route the wire
length falls from 781,387 to 641,113 um and setup from -384 ps to -46 ps
(``runs/flow_top_sixth.rst``).

The die is 2.7 um wider than the sum of its parts needs, which widens the east margin
to 7.02 um. The core must stay at 2:1 or wider: global placement sizes its bins from
the core's aspect ratio rounded down to a power of two, and a core just under 2:1
halves the bins' height, on which the placement diverged in every trial.

The west column is set by the capture RAM pair (2 x 16.72 um), their shared pin
channel and a 3.388 um gap to tile 0, which the halos leave without rows. The pin
channel is sized to its hold buffers. Each capture RAM has 138 inputs and each needs
about five BUFx2 (0.073 um2), so the channel must take 1,380 buffers (101 um2). At
5.724 um it leaves 2.52 um of rows (46 sites) over the RAMs' 311 rows, and each row
takes eight BUFx2 between its end caps. That gives 2,488 places, of which the hold
buffers take 55%. The history RAM (33.25 um wide, MY) leaves a 9.3 um channel to tile
7 with 284 um2 of rows for its 264 inputs (96 um2 of hold buffers).

The east margin carries the turn of the neighbour ring (80 wires from tile 3's
``nbr_out`` down to tile 4's ``nbr_in``), the ``eq_`` outputs and the start of the TX
bus. Its cells are the collectors and the first TX register, about 200 um2 with their
port buffers, which need far fewer rows than a full margin holds. The margin keeps
rows only in the strip and in a column of 2.7 by 35.1 um at the core's edge, just
above the strip beside the ``tx_in`` pins. The column takes the first TX register,
one flip-flop a row (130 rows for 129 bits), and the collectors sit at the strip's
east end.

The start is now set by the strip rather than traded for 54%. A 5.4 um strip started
at 57.5% and missed placed timing by 110 ps, a 7.56 um strip and an 11.88 um strip on
the narrower die diverged in global placement, and the 9.72 um strip, near 54%, does
not route, so 54% is not met. Taking some 600 um2 of rows out of the west column
would bring the start to 54% and leave the west column about 67% full after the tree
(1,280 um2 of cells on ``flowM``); that was not tried.

The strip's routing, not its cells, is what binds. Its buses run east to west, so
the horizontal layers carry nearly all of the demand while M7 stays almost empty,
and above the tiles only M6 and M7 are free. At x = 140 um, 1,541 nets cross the
strip, against some 250 M2, 200 M4 and 150 M6 tracks in the strip and some 2,600 M6
tracks over the tiles. The global router, given the tile's M5 obstruction, takes 43%
of M6 over each tile away; for the global route alone the tiles stand on a copy of
their abstract without that obstruction, with an M5 routing obstruction in its place
(flow/scripts/top_pre_grt.tcl). With the clock nets routed as plain nets, global
routing then ended without overflow; with the router knowing the clock nets, it left
an overflow of 12 across the strip at the loop core region's west edge after 30
congestion iterations, and none within 50.

Even with room in the strip, the placer pulls the loop core towards the settings
copies in the west column. Its nets to the tiles span the whole strip wherever the
driver stands, so only its two-pin nets to the settings decide. The loop core is
therefore held at the strip centre during global placement by a region of 133.2 by
11.88 um in the middle of the tile rows, sized for its cells at 55%. The placer packs
the region's west end, which faces the west column, and the repairs fill it further.
There the strip's bottom rows lie over a tile's densest pins. At 60% those rows at
x = 140 to 160 um were 90 to 104% full after the clock tree, and nearly all of the
detailed route's last violations stood there; at 55% they are 51 to 69% full (run
record "Top: the loop core at 55%"). On the 11.88 um strip, the global route had 46
congested gcells after ten iterations at 70% against 105 at 80%, and 125 slew and
capacitance misses after its size pass against 598. On the 9.72 um
strip 80% had been the better fill (290 and 295 congested gcells at 80%, 1,217 and
1,541 at 70%, and 897 at 60%). The region holds the tap accumulators, the
coefficient register, the loop filter, the NCO and lane phase registers, the loop
gains and three command and control registers, 646 registers with the 6,241 gates that feed them (868 um2). Every register
in the region comes with its logic, because a register whose logic stays outside ends
one long wire away from it. The step registers of the final reduction stay out. With
them and their adders the region grew to half the strip's length, and the placer
spread each accumulator across it. The tap and frequency load command registers and
the loop switch join the region, since their outputs drive every accumulator or the
loop filter. The region is released before legalization, because the legalizer treats
every region as exclusive.

The two TX register stages are fixed before placement: the east stage in the column
above, and the west stage at the west edge beside ``tx_out``, two flip-flops a row.
The bus runs between them on M6 over the north row.

Pins of the top:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports and place
   * - west
     - M4
     - ``adc_`` centred on the strip, ``tx_out`` just below
   * - east
     - M4, M6
     - ``eq_`` centred on the strip (M4), ``tx_in`` on M6 just above the strip,
       where the bus starts west over the north row
   * - north
     - M7
     - ``apb_`` over the west column, ``clk`` and ``rst_n`` over the channel between
       tiles 1 and 2
   * - south
     - M7
     - ``scan_`` under the same channel

Signals route up to M7. The grid adds M8 and M9 straps (1.6 um at 5.4 um on both
layers) over the whole block, with vias from M8 down to the tiles' M5 straps and the
strip's own M5 straps, and from M5 to the SRAMs' M4 pins. The straps are nearly as
wide as the deck allows at that pitch (1 um between straps whose edges are 1 um long or
more, and straps no wider than 2 um), since the static drop of the first grid (0.8 um on M8, 1.6 um at
10.8 um on M9) was 6.4% against the 2.5% that the top may take. With these straps it
is 3.8% on a layout whose detailed route ran one pass, its peaks on the tiles.
The strip's M5 straps stand in the gaps that ``u_tile_6`` leaves between its
loop-edge pins for its own straps, so that their via stacks stand clear of that
tile's pins, which face the loop core's densest rows; the other tiles' gaps fall
elsewhere in the 5.4 um pitch.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port but the neighbour feedthrough meets a register next to its pin, so
the budget of a port is the top's share of the cycle, and the tile keeps the rest.
The top's share covers the clock-to-output of the far register, the wire from the
strip and the setup time. We count 0.5 ps per um for a repeated M5 or M6 wire at the
slow corner and about 100 ps for clock-to-output, pin buffers and setup, and round
up generously, since the tile needs well under 200 ps for a register at its pin.
All budgets hold in ``func`` against the mean clock arrival, and every minimum is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - delay (ps)
     - far end and longest wire
   * - ``smp_valid``, ``smp_data``, ``rst_n`` (in)
     - 250
     - feeder and reset registers beside the tile, up to ``h + Wt/2``, 47 um
   * - ``phs_lane``, ``tap_coef``, ``cfg_`` (in)
     - 350
     - strip centre to the far corner of tile 0 or 7, about 160 um
   * - ``grd_`` (out)
     - 400
     - pair adder and register beside the tile pair, 47 um, plus the adder
   * - ``out_`` (out)
     - 450
     - east collector, up to ``4 Wt + 3 w + We``, 316 um from tile 7
   * - ``nbr_in`` slot ``s`` (in)
     - 240 + 190 ``s``
     - upstream register
   * - ``nbr_out`` slot ``s`` (out)
     - 709 - 190 ``s``
     - downstream register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 364
     - quiet in ``func``; 4,000 in ``shift`` like every port

The neighbour budgets follow one pair from its register through the feedthroughs.
The source tile gets 200 ps from its clock to its ``nbr_out`` pin, each channel
crossing gets 40 ps (the turn at the east end is the longest, about 35 um), and each
feedthrough 150 ps. Slot ``s`` of ``nbr_in`` has therefore spent 200 + 40 + 190 ``s``
ps, and slot ``s`` of ``nbr_out`` must leave 909 - 200 - 190 ``s`` ps for the rest of
the way. Inside a tile the feedthrough from ``nbr_in`` slot ``s`` to ``nbr_out`` slot
``s + 1`` is left 909 - 27 - 240 - 190 ``s`` - (519 - 190 ``s``) = 123 ps, which a
75 um wire with a buffer at each pin meets. Flat timing of the whole block is the
final judge of this chain.

Verification
------------

The bench and model conventions are in the verification description. The model in
``model/`` implements this document cycle by cycle, and its cases in ``tests/cases/``
are the bench's expected values.
