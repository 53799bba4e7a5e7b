Five-tap check
==============

``make check-taps5`` (``scripts/check_taps5.py``, also run by ``make ci``) builds the
top's bench in Verilator on ``iqc_top`` with a copy of ``iqc_pkg`` whose ``TAPS`` is 5,
plays the model's five-tap run ``history`` (``tests/cases_taps5/history``, 6,459
``clk`` edges) and requires it to pass. It then puts each one-line fault of
``scripts/taps5/faults.tsv`` into a copy of its file and requires the same run to
fail. Before that it writes the run again from the model at five taps and requires
the files to equal the committed ones. What it covers and why: PIPIRIMA-IQC
verification, section Five taps.

Why it exists: the fault ``if (!(!rst_n))`` on line 103 of ``rtl/iqc_history.sv``,
the reset of the flag that marks a snapshot's second word, passed every test of CI at
commit 91086c4. That code stands in ``gen_two_words``, which is elaborated only when a
snapshot needs two RAM words, that is at ``TAPS = 5``. Every run of the bench and
sign-off's coverage and mutants use ``TAPS = 3``, so no output of that design can show
the fault.

Run in CI
---------

``.ci/run`` on a clean clone of commit a54b71b with an empty ``HOME`` (``NUM_CORES``
8, the default), beside no other run: CI passed (exit 0) in 15 minutes, the five-tap
check taking 2 min 11 s of it (eight fault builds, two at a time on four threads
each). Its lines::

    PASS  tests/cases_taps5/history equals the model's five-tap run
    PASS  RTL at TAPS = 5, run history: BENCH PASS
    PASS  fault 1 (rtl/iqc_history.sv line 103, second-word flag cleared whenever the reset is off) caught: MISMATCH history: transfer 19 ( read 0x0014), expected edge 83 data 00000009 err 0, got edge 83 data 00000001 err 0
    PASS  fault 2 (rtl/iqc_history.sv line 106, second-word flag stuck at 0) caught: MISMATCH history: transfer 19 ( read 0x0014), expected edge 83 data 00000009 err 0, got edge 83 data 00000001 err 0
    PASS  fault 3 (rtl/iqc_history.sv line 99, trigger at the second word's edge not dropped) caught: MISMATCH history: transfer 20 ( read 0x8800), expected edge 89 data 006a0014 err 0, got edge 89 data 00d30026 err 0
    PASS  fault 4 (rtl/iqc_history.sv line 100, second word issued on the wrong edge) caught: MISMATCH history: transfer 29 ( read 0x8260), expected edge 143 data 04ffa00b err 0, got edge 143 data 00000000 err 0
    PASS  fault 5 (rtl/iqc_history.sv line 110, the two words of a snapshot swapped) caught: MISMATCH history: transfer 21 ( read 0x8240), expected edge 95 data 07000400 err 0, got edge 95 data 04ffa00b err 0
    PASS  fault 6 (rtl/iqc_history.sv line 95, top bit of tap 4 lost from the second word) caught: MISMATCH history: transfer 30 ( read 0x8264), expected edge 149 data 0000ff30 err 0, got edge 149 data 00007f30 err 0
    PASS  fault 7 (rtl/iqc_history.sv line 94, top bit of tap 3 lost from the first word) caught: MISMATCH history: transfer 26 ( read 0x8254), expected edge 125 data ffe00000 err 0, got edge 125 data 7fe00000 err 0
    PASS  fault 8 (rtl/iqc_history.sv line 64, write pointer advanced by one word a snapshot) caught: MISMATCH history: transfer 20 ( read 0x8800), expected edge 89 data 006a0014 err 0, got edge 89 data 006a002a err 0
    TAPS5 PASS

Fault 4's note was wrong and is now "second word never issued": with that fault the
flag never sets, so no second word is written, and the word read back is the RAM
model's starting 0. The lines above are as the CI run of a54b71b printed them.

Fault 1 is the issue's. With it the flag stays clear while the reset is off, so the
RAM's write enable, once the first snapshot sets it, sets itself again at every edge,
and the frozen bit, which waits for the write enable to drop, never sets: the first
``STATUS`` read after the freeze returns 0x1 where the model gives 0x9.

CI passed again, with the same eight faults caught and the case comparison passing,
on clean clones of aa3a538 (16 min) and of 8478816 (17 min), the commit whose
generator counts transfers with its existing helper.

In the CI run of a54b71b: sign-off's function groups at both levels pass (top: bench 16 of
16, coverage 3 of 3, mutants 2 of 2), ``model/test_model.py`` 14 passed and 0 failed
(the new check ``test_history_five_taps`` among them), ``RESET_X PASS``.

Seen to fail on bad inputs
--------------------------

Each was run once by hand, not in CI, on the files of this change before commit
a54b71b, which added only the generator's stop for a tap count that has no runs:

* The check with a fault list holding only the second-word flag's reset value set to
  1 (line 104, ``second <= 1'b1;``), a fault that changes no output (verification
  description, Five taps): ``FAIL  fault 1 (rtl/iqc_history.sv line 104, reset value
  of the second-word flag set) not caught: the run passes``, then ``TAPS5 FAIL``,
  exit 1. The RTL's own run passed in it.
* One word of ``tests/cases_taps5/history/apb_expect.hex`` changed in place: the
  comparison step returned ``/work/main/tests/cases_taps5/history/apb_expect.hex
  differs from the model's``; the file was then restored.
* Four copies of the model, each with one fault in its five-tap history: the
  pointer advanced by one word, no second word issued, the second word written as
  0, and no trigger dropped. For each, ``IQC_TAPS=5 python3 model/test_model.py
  five`` stopped on an assertion, and the generator stopped on its own check: "the
  pointer does not advance by two a snapshot", "snapshots at N = 1 are not two valid
  vectors apart", "the second word is not tap 4 with the rest zero", and again "two
  valid vectors apart". The whole ``model/test_model.py`` on the first copy gave 13
  passed and 1 failed (``test_history_five_taps``).

The model's ``TAPS = 3`` runs, written again after the change, are byte-identical to
the committed ones.

Not done
--------

Only the history run exists at five taps; the five-tap datapath, ring and tap
accumulators are compared only within it. There is no gate-level simulation, layout
or sign-off run at five taps. ``duplicates --change --base 91086c4`` lists one pair:
the opening lines of the five-tap run repeat the shape of the three-tap history run's
(builder, stream, resets, first configuration), left as they are.
