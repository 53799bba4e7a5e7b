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

Each run has a folder ``tests/cases/RUN/``, named as the run's ``+test=RUN``
plusarg. Every file holds one hexadecimal word a line, for ``$readmemh``; the
fields of a word are listed from the most significant end, and unused high bits
are zero.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - meaning
   * - ``clk.hex``
     - ``count[15:0]``, ``rst_n``, ``adc_valid``, ``adc_data[127:0]``,
       ``tx_in[128:0]`` (275 bits, 69 digits)
     - the inputs for the next ``count`` ``clk`` edges (``count`` at least 1); the
       first line starts at edge 0
   * - ``expect.hex``
     - ``count[15:0]``, ``care_valid``, ``care_data``, ``care_tx``, ``eq_valid``,
       ``eq_data[159:0]``, ``tx_out[128:0]`` (309 bits, 78 digits)
     - the outputs just before each of the next ``count`` ``clk`` edges; a field is
       compared only where its care bit is set
   * - ``apb.hex``
     - ``op[3:0]``, ``arg[31:0]``, ``data[31:0]`` (17 digits)
     - the APB master's operations, in order (see below); op 0 ends the list
   * - ``apb_expect.hex``
     - ``edge[31:0]``, ``data[31:0]``, ``err[3:0]`` (17 digits)
     - one word for each read or write: the ``apb_pclk`` edge at which the master saw
       ``apb_pready``, the read data (0 for a write) and ``apb_pslverr``
   * - ``meta.hex``
     - 32 bits each
     - word 0 the number of ``clk`` edges in the run; for the workload, words 1 and 2
       the first and last edge of the steady window, words 3 and 4 the ``clk`` edge
       at which the phase-path and the coefficient-path perturbed vectors are applied
       (0 elsewhere)
   * - ``expect_ref.hex``
     - as ``expect.hex``
     - workload only: the expected outputs without the perturbations

The APB operations are:

.. list-table::
   :header-rows: 1

   * - op
     - arg, data
     - meaning
   * - 1
     - address, data
     - write transfer
   * - 2
     - address
     - read transfer
   * - 3
     - ``N``
     - ``apb_psel`` low for ``N`` edges
   * - 4
     - ``K``
     - ``apb_psel`` low until the first ``apb_pclk`` edge after ``clk`` edge ``K``
   * - 5
     - ``N``
     - ``apb_presetn`` low for ``N`` edges, then high, with ``apb_psel`` low

Every operation starts right after an ``apb_pclk`` edge, its start edge, and ends at
a later edge, after which the next operation starts; the first starts after edge 0.
A transfer drives ``apb_psel``, ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata``
after its start edge ``m0`` and ``apb_penable`` after ``m0+1``, and ends at the first
edge from ``m0+2`` on at which ``apb_pready`` is high; ``apb_pready``, ``apb_prdata``
and ``apb_pslverr`` are sampled at that edge. Between transfers ``apb_psel`` and
``apb_penable`` are low. Op 3 ends at edge ``m0+N``. Op 4 ends at the first edge later
than ``clk`` edge ``K`` (or at ``m0+1`` if that edge is already past). Op 5 drives
``apb_presetn`` low after ``m0`` and high after ``m0+N``, where it ends, so the reset
is sampled low at ``N`` edges. ``apb_presetn`` is high unless op 5 holds it low. The
run ends after the last ``clk`` edge of ``clk.hex``; the APB list must be used up by
then, and after op 0 the bus stays idle.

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
   * - ``handshake``
     - a compute reset that cuts a settings or window read acknowledge after the
       APB side has taken it, with the next ``COMMAND`` or read right behind it,
       and a second reset while that ``COMMAND`` waits or is in flight
   * - ``pointer_cut``
     - a compute reset that cuts a ``HIST_PTR`` read after both APB synchronizer
       flops have taken its acknowledge, with the edge at which a read taken up
       again would load the read data on either side of the completing edge, and
       before the acknowledge rises

In ``handshake`` the second ``COMMAND`` must complete at the third APB edge after
its own acknowledge rises, and a tap load answered OKAY must show in ``eq_data`` and
in the snapshot read back. Its window reads return their own words, but they do not
test the memory handshake's tag. A compute reset keeps a set memory acknowledge, so
the clk side answers no read twice, and the read right behind is refused while the
loaded flag is clear. No bench with this APB master reaches the case that the tag
guards against.

In ``pointer_cut`` a read whose acknowledge had risen must complete at P3 with
the pointer from before the reset. The bench cannot see the read data register,
since a bench does not reach inside the design, so the generator checks on the
model that the read data hold from the APB side's first sample of the acknowledge
to the completion. On the RTL before the memory acknowledge was kept through a
compute reset, the two rounds with the reload before the completing edge return 0.

Two mutants of ``iqc_apb_regs`` made by hand, outside sign-off's draw, also
pass every run: a window read that completes on either memory acknowledge line, and a
transfer that is busy on its own acknowledge line only. They are listed misses.

The loop latency is measured at the ports. The workload perturbs one vector with
adaptation off and the carrier loop on, and later one with the carrier loop off and
adaptation on. For each, the bench counts the vectors from the perturbed one to the
first later output that differs from ``expect_ref.hex``, mapping outputs to inputs by
the forward latency that it measures itself. The phase path gives that count
directly. The coefficient path first changes the vector that reaches the FIR sample
register (tile cycle 3) when the new coefficients arrive, so three cycles are added.
The figure is the larger of the two.

Mutants
-------

Sign-off draws mutants over the RTL at both levels and runs every case with each.
At the tile three survivors are left, and no better test can catch them:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run can show it
   * - a Booth digit of a tap-2 product decoded as 0 where the sample window is
       ``100`` (``iqc_wl_fir``)
     - the window needs a derotated sample below -384, and derotated samples lie
       within +-362, so the digit never occurs in the block
   * - the same digit's ``two`` select stuck at 0
     - ``two`` at that digit needs a sample of magnitude 384 or more
   * - the gradient-term clock gate's enable stuck at 1 (``iqc_lms_grad``)
     - the terms then load in every cycle, but the top adds them only when
       ``grd_adapt`` is set, which marks the cycles at which they would have loaded
       anyway; the gate saves power and nothing else

The tile is tested where it stands, so its neighbour inputs carry only the values
that another tile's derotator can produce.

Five taps
---------

The bench's runs, and sign-off's coverage and mutants, work on the RTL at the
chosen ``TAPS = 3``. There a history snapshot fits one RAM word, and the code of
``iqc_history`` that issues a snapshot's second word (``gen_two_words``) is not
elaborated, so no output of that design can show a fault in it, and sign-off does
not count code that parameters switch off. ``make check-taps5``, which the test
command runs, covers that code at ``TAPS = 5`` (``scripts/check_taps5.py``):

* the model at five taps (``IQC_TAPS=5``) writes the run ``history`` again, and it
  must equal ``tests/cases_taps5/history``;
* the top's bench, built in Verilator on the RTL of the design description with a
  copy of ``iqc_pkg`` whose ``TAPS`` is 5, plays that run and must pass. It
  compares every output as in the other runs, so the five-tap datapath, ring and
  tap accumulators are compared too, but only over this run;
* each one-line fault of ``scripts/taps5/faults.tsv``, put into a copy of its file,
  must make the same run fail.

Beside the RTL it uses the history RAM's own model, the kit's capture RAM model with
its write corrected to replace the word, and the behavioural clock gate of the
four-state reset check. The run and its generator checks are described in the
model's README.

.. list-table::
   :header-rows: 1

   * - fault in ``iqc_history``
     - first mismatch of the five-tap run
   * - the second-word flag's reset condition inverted, ``if (!(!rst_n))``
     - the flag stays clear, so the RAM's write enable holds after the first
       snapshot and the frozen bit never sets: ``STATUS`` after the freeze reads
       0x1, not 0x9
   * - the second-word flag stuck at 0
     - the same
   * - a trigger at the second word's edge not dropped
     - ``HIST_PTR`` reads 0x00d30026, not 0x006a0014
   * - the second word never issued
     - the newest snapshot's second word, never written, reads 0 (the simulator
       starts the RAM at 0)
   * - the two words of a snapshot swapped
     - slice 0 of the newest snapshot's first word reads tap 4
   * - the top bit of tap 4 lost from the second word
     - slice 1 of the second word reads 0x00007f30, not 0x0000ff30
   * - the top bit of tap 3 lost from the first word
     - slice 5 of the first word reads 0x7fe00000, not 0xffe00000
   * - the write pointer advanced by one word a snapshot
     - ``HIST_PTR`` reads 0x006a002a, not 0x006a0014

One fault of that code changes no output, and so is not in the list: the
second-word flag's reset value set to 1. The flag is then set only during the
compute reset. The RAM's write enable, reset by the same reset, is 0 then and at
the first edge after it, where the flag loads 0 again. So while the flag is set
no word is written, whichever half it selects, and it blocks no trigger, since a
trigger is blocked only while the write enable is set. The five-tap check with
this fault alone reports it as not caught and fails, as a check must on a fault
it misses.

Only the history run is made at five taps. No other run, no gate-level
simulation and no layout exist at that value.
