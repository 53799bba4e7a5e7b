Whole sign-off of the tile at commit 0ce313c
============================================

``signoff run signoff/iqc_tile.toml -j 6 --record`` on the routed tile of the flow at
commit 382d7b1 (6_final.odb and 6_final.gds), with the configuration of commit
0ce313c, ended::

    SIGNOFF PASS iqc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners (func, SS)
     - +10.3 ps
   * - hold slack, worst (func, FF)
     - +7.1 ps
   * - clock insertion at SS, TT, FF (mean at the registers)
     - 181, 134, 107 ps
   * - clock skew, clock slew at TT
     - 13.1 ps, 15.8 ps
   * - power on the workload run
     - 19.1 mW (leakage 0.07 mW at TT)
   * - static IR drop, fed at the tile's M5 supply pins
     - 0.30% (2.1 mV) against the tile's share of 0.5%
   * - utilization
     - 62.7% of the core (6,010 um2), cell area 3,743 um2
   * - wire length
     - 116 mm on M2 to M5
   * - bench, coverage, mutants, gatesim
     - pass; 8 symbols a cycle and a loop latency of 15 in the workload run

The run's notes that say what it left out: DRC ran on 36 of the die's 72 windows,
and 8,788 markers lie in ten rules that stock blocks also break, which the check
does not judge; the activity for power comes from a run without cell delays, so
glitch power is left out; the IR figure is static with ideal supplies at the pins,
and the top's share (2.5%) is not yet measured.

The first whole run of the same layout (configuration of commit 382d7b1) failed
``equiv``: the synthesized netlist has its scan inputs tied and the flow stitches
the chains after placement, so the scan insertion had to be stated at layout, not at
synthesis. ``record`` had no row to compare with; this run wrote
``runs/signoff.csv``.

The tile's scan shift simulation through both chains, its flat timing inside the
top and the routed top are not done yet.

Run again at commit 6926703
---------------------------

The same routed tile (the tile's RTL, flow and constraints have not changed since)
was signed off again with ``signoff run signoff/iqc_tile.toml -j 3`` at commit
6926703, in 14 minutes. The ``record`` check now passes against the committed
figures, so all 27 checks pass::

    PASS  slack        30 of 30 items passed, 289 s
    PASS  clocks       10 of 10 items passed, 516 s
    PASS  drc          3 of 3 items passed, 832 s
    figures: ... power_mw=19.096 period_ns=0.909 setup_slack_ns=0.010262 hold_slack_ns=0.007069 ...
    SIGNOFF PASS iqc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Run again with the half-sum stage
---------------------------------

The tile's layout has not changed since, but its bench runs through the top, so the
half-sum stage (commit 5ff46df) moved the tile's measured loop latency from 15 to 16
cycles, and the tile's run inside ``scripts/signoff_all.sh`` failed only its
``record`` check (16 against the recorded 15). ``signoff run signoff/iqc_tile.toml
--record -j 6`` then wrote the new figures to ``runs/signoff.csv`` (loop latency 16,
power 19.086 mW) and passed::

    SIGNOFF PASS iqc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile rebuilt on a new machine
---------------------------------

This machine started with an empty build folder, so ``make tile-routed-views
NUM_CORES=8`` rebuilt the tile from the checkout (commit 00e339a, whose tile inputs are
those of 6926703) to GDS and its three views in 47 minutes beside other work; its
detailed route ended with no violation. ``signoff run signoff/iqc_tile.toml -j 4`` on it
(without ``--record``) ended::

    SIGNOFF PASS iqc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with the figures of the recorded run: setup +10.3 ps, hold +7.1 ps, 8,216 timed
endpoints, power 19.086 mW, cell area 3,743.2 um2, wire 116.1 mm, and the record check
passing all 16 of its items against ``runs/signoff.csv``.

Run again on the current RTL
----------------------------

The top's RTL changed (commit 2a9a00b, the kept memory acknowledge), and the tile's
whole run counts every RTL file, since the top's bench tests the tile where it stands.
``signoff run signoff/iqc_tile.toml --record -j 12`` on the same tile layout (commit
83383a0's tree): SIGNOFF PASS, 26 checks passed, every figure in ``runs/signoff.csv``
as recorded before (setup +10.3 ps, hold +7.1 ps, 19.086 mW).
