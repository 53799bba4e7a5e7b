PIPIRIMA-IQC verification
=========================

The top-level testbench ``tb/iqc_tb.sv`` drives ``iqc_top`` from the files that the
reference model writes into ``tests/cases/``, and compares every output bit-exactly
with the model. The tile is tested where it stands, inside the top. The model in
``model/`` is written from the specification, and the bench from the specification
and this page.

Bench timing
------------

Both the bench and the model use these times, so that the crossings between the two
clocks happen at the same edges in both.

.. list-table::
   :header-rows: 1

   * - signal
     - timing
   * - ``clk``
     - rising edge ``k`` at ``1000 + 909 k`` ps (k = 0, 1, ...), high for 454 ps;
       the period comes from ``+period_ns``
   * - ``apb_pclk``
     - rising edge ``m`` at ``3750 + 10000 m`` ps, high for 5000 ps
   * - ``rst_n``, ``adc_valid``, ``adc_data``, ``tx_in``
     - the value for edge ``k`` is driven 100 ps after edge ``k-1`` (line ``k`` of
       the stimulus file); before edge 0 they hold line 0
   * - APB inputs
     - driven 100 ps after an ``apb_pclk`` edge
   * - outputs
     - compared just before each edge of their clock

When a ``clk`` edge and an ``apb_pclk`` edge fall on the same time (every 9.09 us),
every flip-flop samples the values from before both edges.

Case files
----------

Each run has a folder ``tests/cases/RUN/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``clk.hex``
     - one line for each ``clk`` edge: ``R V DATA TX`` in hex (``rst_n``,
       ``adc_valid``, 32 digits of ``adc_data``, 33 digits of ``tx_in``)
   * - ``expect.hex``
     - one line for each ``clk`` edge: ``V DATA TX`` (``eq_valid``, 40 digits of
       ``eq_data``, 33 digits of ``tx_out``) as they stand just before the edge; a
       field of ``x`` characters is not compared
   * - ``apb.txt``
     - the APB master's operations, in order (see below)
   * - ``apb_expect.txt``
     - one line for each ``read`` or ``write``: ``M DATA ERR``, the ``apb_pclk``
       edge at which the master saw ``apb_pready``, the read data (0 for a write) and
       ``apb_pslverr``
   * - ``meta.txt``
     - ``key value`` lines: ``cycles`` (number of ``clk`` edges), and for the
       workload ``window_start`` and ``window_end`` (edges of the steady window),
       ``perturb_phase`` and ``perturb_taps`` (the ``clk`` line of each perturbed
       vector)
   * - ``expect_ref.hex``
     - workload only: the expected outputs without the perturbations

The APB operations are:

.. list-table::
   :header-rows: 1

   * - operation
     - meaning
   * - ``reset N``
     - ``apb_presetn`` low from the next edge for ``N`` edges
   * - ``idle N``
     - ``apb_psel`` low for ``N`` edges
   * - ``until K``
     - ``apb_psel`` low until the first ``apb_pclk`` edge after ``clk`` edge ``K``
   * - ``write ADDR DATA``, ``read ADDR``
     - one transfer, in hex

A transfer drives ``apb_psel`` (setup) after an edge and ``apb_penable`` after the
next, then waits for an edge with ``apb_pready`` high, which ends it. The next
operation starts right after that edge. The run ends when both files are used up.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - valid vectors every cycle at 16-QAM with carrier offset and imbalance, loop and
       adaptation on; prints ``FIGURE symbols_per_cycle`` over the steady window and
       ``FIGURE loop_latency_cycles``
   * - ``qpsk``
     - QPSK slicing, adaptation on and off, with firmware tap and frequency loads
   * - ``bubbles``
     - single bubbles, bursts and gaps longer than the loop, bit-exact
   * - ``resets``
     - each reset alone in mid-traffic, both together at their minimum length, and
       a reset in each cycle of a settings transfer
   * - ``first_access``
     - an access in the first cycle after each reset ends, and transfers refused while
       the logic behind them is in reset
   * - ``apb``
     - every register, errors, writes that wait on a transfer, settings changed in
       mid-traffic
   * - ``capture``
     - a full capture, window reads, a read refused while busy
   * - ``history``
     - snapshots, freeze, window and pointer reads, reads refused while not frozen
   * - ``tracking``
     - carrier tracking with adaptation off
   * - ``tx``
     - the TX bus latency

The loop latency is measured at the ports. The workload perturbs one vector with
adaptation off and the carrier loop on, and later one with the carrier loop off and
adaptation on. For each, the bench counts the vectors from the perturbed one to the
first later output that differs from ``expect_ref.hex``, mapping outputs to inputs by
the forward latency that it measures itself. The phase path gives that count
directly. The coefficient path first changes the vector that reaches the FIR sample
register (tile cycle 3) when the new coefficients arrive, so three cycles are added.
The figure is the larger of the two.
