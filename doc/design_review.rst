PIPIRIMA-IQC design review
==========================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each row below is a fault that was shown with a
failing case, how the specification now handles it, and the test or run that shows
the fix. The last column says whether that test or run has been done and with what
result; the runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - serious
     - Settings crossed from ``apb_pclk`` to ``clk`` as plain single-cycle paths. A
       gain written from 8 to 7 could be captured as 15 or 0 for a cycle, and a slicer
       mode change could reach some tiles a cycle before others.
     - All settings have ``clk``-domain copies in ``iqc_settings``, loaded together by
       one handshake transfer and applied at one edge, bounded by
       ``set_max_delay``; APB registers do not change while a transfer is in flight.
     - bench run ``apb`` (settings changed in mid-traffic, every lane against the
       model); signoff ``crossings``
     - bench run ``apb`` passes (commit 77eb1b7); ``crossings`` passes on the placed top (commit ba4f7ff)
   * - R2
     - serious
     - One valid for every stage: a bubble in ``adc_valid`` made the accumulators
       skip a valid gradient and add the bubble's, and stepped the NCO 13 cycles late,
       so vectors after a bubble were derotated by the wrong phase.
     - Every stage carries its own valid; the NCO steps on the valid of the ADC input
       register, the loop filter and accumulators on the reduced gradient's, the ring
       register on the derotated sample's.
     - bench run ``bubbles`` (single bubbles, bursts, gaps longer than the loop)
     - bench run ``bubbles`` passes (commit 77eb1b7)
   * - R3
     - serious
     - The phase accumulator and the ring register had no reset, so every output
       differed from the model after power-up and four-state simulation showed X.
     - Phase, frequency and taps reset (taps to a pass-through filter); the ring
       register has a flag that zeroes it until its first load.
     - signoff ``gatesim`` from random starts; four-state reset simulation; bench run
       ``resets``
     - bench run ``resets`` and the four-state reset simulation pass; ``gatesim`` from random starts passes at the tile (commit 0ce313c), not run at the top yet
   * - R4
     - serious
     - Derotator cycle 1 held the table, the quadrant fold and four products, far more
       than one cycle at the slow corner.
     - Sine and cosine are registered after the table; the products are kept in
       carry-save form in cycle 1. The loop latency becomes 15.
     - placed tile timing at SS; the bench's loop latency figure
     - tile routed at +10.3 ps worst setup slack at SS (whole sign-off, commit 0ce313c); loop latency 15 in the bench, 16 since the half-sum stage of the reduction (commit 5ff46df, bench group of the top)
   * - R5
     - serious
     - A register on the tile's ``scan_en`` would either shift chain data into itself
       or turn the first shift clock into a capture.
     - ``scan_en`` is a buffered net with no register.
     - scan shift simulation through every chain, at tile and top
     - the scan shift simulation passes on every chain of the routed tile (964 and 965 flops) and of the top after its clock tree (eight chains of 2,332 or 2,333), and fails on a netlist with a skipped flop (``runs/scan_shift.rst``); ``scan_en`` reaches only SE pins through buffers (``scripts/check_chains.tcl``)
   * - R6
     - serious
     - Two mirrored capture RAMs side by side put one RAM's pins against the other's
       M4 obstruction with no room for hold buffers, and stacking them did not fit the
       die height.
     - The capture RAMs face each other across a shared pin channel (western MY,
       eastern R0); the history RAM has its own pin channel.
     - floorplan check (macro orientation, channel widths); placed top with no
       overflow at the RAM pins
     - floorplan check passes on the placed top; the routed top (f708781) has no overflow and no routing miss at the RAM pin channels, where the hold buffers fit (``runs/flow_top_route.rst``)
   * - R7
     - serious
     - At the first outline the top started near 30% utilization, not 54%, because
       every micron of placeable channel adds area.
     - Channels between tiles are routing-only keep-outs; the outline follows from a
       layout budget traded until the top starts at 54% and the die is about 2:1.
     - utilization check at the first placement of each level; the outline derivation
       in the specification
     - utilization check at placement: tile 60.1%; the top starts at 48.8% on the 11.88 um strip (commit f275f9d), 54% not met, since the 9.72 um strip near 54% did not route (``doc/plan.rst``, Top outline)
   * - R8
     - serious
     - An IR split of 1% tile and 2% top failed the plan's own feed model, with 15 mW
       of SRAMs in the west column.
     - The split is 0.5% tile and 2.5% top; bumps are modelled as points on the M9
       straps under each pad; M8 and M9 are densest over the west column.
     - signoff ``ir`` at both levels
     - tile 0.30% of its 0.5% share in its whole sign-off (commit 0ce313c); routed top of f708781 in its whole sign-off (run at 6789bff): VSS 37.2% and VDD 7.4%, open, traced to strip and west-column rails without grid vias; with the floorplan fix (fc5b87e) the new floorplan's whole sign-off (run at 96372af, detailed route cut at nine passes) reads VSS 6.36% and VDD 5.30%, still open (``runs/signoff_top.rst``, ``runs/flow_top_third.rst``, ``runs/flow_top_fourth.rst``); on the 11.88 um strip (layout of ``flowY``, whole sign-off at f275f9d) VDD 3.36% and VSS 3.84%, open (``runs/signoff_top.rst``)
   * - R9
     - moderate
     - A 9 um strip had fewer horizontal tracks than the wires crossing it west of the
       centre, and the TX bus alone took most of its M6 tracks.
     - The TX bus runs on M6 over the north row; the strip is sized for its routing as
       well as its cells.
     - global route congestion map of the placed top
     - at f708781, with the tiles on a global-route abstract that keeps M6 over them, the top's global route ended with no overflow and its detailed route with one violation (``runs/flow_top_route.rst``), with the clock nets routed as plain nets; once the router knows the clock nets (on the new floorplan) 12 of overflow is left after 30 iterations across the strip at the loop core region's west edge and none within 50 (``flow5_keep``); its detailed route fell to 4,940 violations in nine passes, all but 14 in the strip, and was cut there for a GDS; the strip's timing is missed by 316 ps at SS on the first routed top and by 392 ps on the new one, the strip's long nets routing 1.5 to 4 times their HPWL for want of horizontal tracks (``runs/flow_top_third.rst``, ``runs/flow_top_fourth.rst``); the 9.72 um strip's detailed route never converged, and the 11.88 um strip (commit f275f9d, run ``flowY``) cleared its global route's overflow in 14 iterations and routed to 173 violations in 15 passes (``runs/flow_top_sixth.rst``); with the loop core region at 70% and the new ``scan_en`` tree (``flowH``) the route stalled near 180 after 16 passes and its 26th pass left 713 (``runs/flow_top_seventh.rst``); with the SRAM clock chains and ``scan_en`` repeaters of c1b4d47 and the size pass's 80 ps margin (``flowL``, commit c2249d5) it routed to 200 in 15 passes, 196 of them in the strip at x = 140 to 160 um, where cells fill up to 96% of the rows, and driver upsizing in the size pass (``flowJ``) filled them to 98% and left 9,528 after six passes (``runs/flow_top_eighth.rst``)
   * - R10
     - moderate
     - At three or five taps the fixed ring, neighbour buses and feedthroughs built a
       broken filter, and a five-tap snapshot did not fit one word.
     - Ring lanes, neighbour width, feedthroughs and the snapshot layout follow from
       ``TAPS``.
     - bench and model at the chosen ``TAPS``; elaboration of the RTL at 3 and 5 taps
     - bench passes at ``TAPS = 3``; the RTL elaborated at 3, 4 and 5 taps (Verilator lint and Yosys)
   * - R11
     - moderate
     - Gating the whole gradient stage froze ``grd_valid`` and ``grd_perr`` with
       adaptation off, so the carrier loop stopped; the accumulator gate blocked the
       firmware tap load.
     - Only the gradient-term bits are gated; the accumulator gate also opens on a tap
       load.
     - bench runs ``tracking`` (carrier tracking, adaptation off) and ``qpsk`` (tap
       loads)
     - bench runs ``tracking`` and ``qpsk`` pass (commit 77eb1b7)
   * - R12
     - minor
     - The port driver named in the plan was of a threshold flavour that the flow does
       not load.
     - The driver is ``BUFx4_ASAP7_75t_L``.
     - CI ``signoff run --early`` on both levels
     - CI ``signoff run --early`` passes on both levels (commit 77eb1b7)
   * - R13
     - minor
     - The RAM Liberty files are in ns and pF, not in the standard cells' ps and fF.
     - The RAM figures are quoted as 218 ps clock to data and 50 ps setup and hold.
     - the RAM paths in the placed top's timing report
     - on the routed top of ``flowL`` (``scripts/probes/ram_paths.tcl``, OpenSTA with the
       kit's RAM Liberty) the history RAM's clock to ``rd_out`` is 239.8 ps at SS and its
       ``wd_in`` hold time 50.0 ps, in the same ps as the standard cells
       (``runs/flow_top_eighth.rst``); the 218 ps figure was not compared with a table
       entry

Second review
-------------

A second reading of the plan found the following cases. They were settled in the
specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - serious
     - Receiver imbalance acts before derotation, so the image of the derotated sample
       rotates at twice the carrier offset, and a fixed image tap on ``conj(y)`` cannot
       cancel it when there is an offset. Tests with imbalance alone or offset alone
       pass.
     - The derotator also forms ``z = conj(r) e^(-j theta)`` from the same four
       products; the image taps and their gradients use ``z``, and the neighbour and
       ring paths carry both samples.
     - bench run ``workload`` (imbalance and offset together, adaptation on)
     - bench run ``workload`` passes, and the model's joint-compensation test passes and fails on image taps fed with ``conj(y)``
   * - S2
     - serious
     - With two edges from the ADC input register to the tile, the phase reached the
       derotator one vector late, so each bubble gave the following vectors a phase
       error.
     - A second feeder stage makes the sample take three edges, so the vector in the
       ADC input register meets the phase that counts every valid vector before it.
     - bench run ``bubbles``
     - bench run ``bubbles`` passes (commit 77eb1b7)
   * - S3
     - serious
     - Synchronous resets need clock edges, and a closed clock gate (adaptation off, or
       power-up) kept the tap accumulators and the APB banks from seeing the reset.
     - Every gate whose registers have a reset is open while its domain's reset is
       asserted; one edge suffices, and the minimum reset length counts it.
     - bench run ``resets``; signoff ``gatesim`` from random starts
     - bench run ``resets`` passes; ``gatesim`` from random starts passes at the tile, not run at the top yet
   * - S4
     - serious
     - A compute reset alone returned the settings copies to their defaults while the
       APB registers still showed the firmware's values, so traffic was sliced in the
       wrong mode.
     - The copies reset with a settings-loaded flag; while it is clear, the APB side
       repeats the transfer of its registers and ``adc_valid`` is ignored.
     - bench runs ``resets`` and ``first_access``
     - bench runs ``resets`` and ``first_access`` pass (commit 77eb1b7)
   * - S5
     - serious
     - Turning adaptation on in traffic added the frozen (after power-up undefined)
       gradient terms to the taps four times before fresh terms arrived.
     - Each tile sends ``grd_adapt`` with its terms; the accumulators update only on
       the reduced ``grd_adapt``, and ``grd_valid`` serves the carrier loop.
     - bench run ``qpsk`` (adaptation switched on in traffic)
     - bench run ``qpsk`` passes (commit 77eb1b7)
   * - S6
     - serious
     - Reading the running history over APB either stalled the bus or lost
       snapshots, and a word read in eight parts could mix two snapshots.
     - A freeze bit with a status bit that confirms writing has stopped; history reads
       are answered only while frozen, otherwise with ``apb_pslverr``.
     - bench run ``history``
     - bench run ``history`` passes (commit 77eb1b7)

Found in runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - F1
     - serious
     - At power-up with both resets at their minimum length, the compute side left
       reset before the APB logic had seen its own, sampled an undefined request,
       and could accept a transfer of undefined settings with the loaded flag set.
     - The specification requires ``rst_n`` to stay low at power-up until three
       ``apb_pclk`` edges after ``apb_presetn`` falls; later resets of one domain need
       no order.
     - four-state reset simulation (``scripts/check_reset_x.sh``)
     - passes with the power-up order; ``runs/reset_x.rst``
