Function checks at commit 77eb1b7
=================================

``make ci`` on a clean clone of commit 77eb1b7 ran ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels with three cores. The clone had
no locked limits beside it, so ``lock`` was not applicable there; in the working
tree it passes (LOCK PASS, 2 of 2 files equal).

.. list-table::
   :header-rows: 1

   * - check
     - ``iqc_tile``
     - ``iqc_top``
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 13 of 13 runs and items (tested as ``u_tile_0`` to ``u_tile_7``)
     - 14 of 14
   * - simulation time of all runs
     - 0.67 s
     - 0.98 s
   * - coverage, lines and branches
     - 100% and 100%
     - 99.6% and 98.1%
   * - mutants, all and control
     - 93.3% and 95% (3 survivors)
     - 100% and 100%

Figures of the workload run, at both levels::

    figures: bench_symbols_per_cycle=8 bench_loop_latency_cycles=15

The three survivors at the tile are listed in the verification description
("Mutants") with the reason no run can show them: two Booth digits that need a
derotated sample beyond the derotator's range of +-362, and the power-saving enable
of the gradient-term gate.

Earlier runs that changed the design or the tests:

* The first top bench run after the reset change failed four runs on the bench's
  own check that ``eq_valid`` is low after a compute reset, because that check
  still counted from the old reset timing. The check now covers samples j+5 to
  j+14 after a low ``rst_n`` line j, with no exemption.
* The tile's first mutant run left four survivors. One was the reset term of the
  gradient-term gate, which does nothing because those registers have no reset; the
  term was removed (commit 02236a5). Two more were traced to Booth digits that the
  derotator's output range never reaches, after a directed section with moderate
  taps and full-scale samples (the ``apb`` run) still left them.
