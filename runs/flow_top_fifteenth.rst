Top: hold at the fast corner by clock skew and cells swapped in place
=====================================================================

This record follows ``runs/flow_top_fourteenth.rst``. Every run below starts from
``flowR2bs2``'s routed database (the sign-off layout of that record), in a build folder
of its own on this machine, with the routed tile's views. Thread counts are given with
each run; at most two detailed routes ran at once (47 GB). Probe scripts are kept with
the build folders (``build/s20``), not committed; the probes read the database of
``flowR2bs2``'s final stage with sign-off's extraction of each corner
(``build/signoff/iqc_top/parasitics``) in OpenSTA.

Where the hold misses come from
-------------------------------

Sign-off's fast corner on ``flowR2bs2`` reads 85 register data pins short of hold. By
the leaf buffer of their capturing register (probe ``holdleaf2.tcl``):

* 16 behind the register tree's branch ``clknet_4_3__leaf_clk_regs``, 13 of them
  ``u_feeder.eq_data`` and ``u_reduce.pair_adapt[1]``, fed by ``u_tile_6``'s outputs
  through one gate (worst -42.5 ps). That branch's buffer stands at x = 68.7 um, its
  leaves at x = 93 to 127 um; the net has 165 um of wire (74 um on M7, 44 um on M6) for a
  span of 58 by 9 um, so its leaves see a 195 ps input slew at FF and their clocks
  arrive at 294 ps, where the other branches' leaves in the strip see 72 to 86 ps and
  266 to 272 ps.
* 69 behind the branches ``clknet_4_8`` and ``clknet_4_9``, nearly all
  ``u_tap_acc.tap_coef``, launched by ``u_tap_acc.gen_acc``. Those registers hang on the
  accumulators' gated clock (``u_tap_acc.u_clock_gate.u_icg``), which arrives at 220 ps
  where the coefficient registers' arrives at 299 ps (worst -27.6 ps). These paths have
  some 800 ps of setup slack at FF, and most already carry one or two BUFx2 hold buffers
  from the tree's repair.

How far each clock may move (probe ``branchshift.tcl``, paths with less than 40 or
300 ps of slack, by where they start and end):

.. list-table::
   :header-rows: 1

   * - group of registers
     - paths out of the group
     - paths into the group
   * - the accumulators' gated branch (288 registers)
     - hold at FF: 159 under 40 ps, worst -27.6 ps; setup at SS: none under 40 ps
     - hold at FF: 3 under 40 ps, worst 38.4 ps; setup at SS: 29 under 40 ps, worst 28.9 ps
   * - tiles 1 and 6 (one clock net, ``delaynet_10_clk``)
     - hold at FF: 361 under 300 ps, worst -42.5 ps; setup at SS: worst 148.1 ps
     - hold at FF: worst 91.1 ps, at SS 150.6 ps; setup at SS: worst 87.1 ps
   * - branch ``clknet_4_3`` (149 registers)
     - hold at FF: 2 under 40 ps, worst 35.7 ps; setup at SS: 29 under 40 ps, worst 28.9 ps
     - hold at FF: 81 under 40 ps, worst -42.5 ps; setup at SS: 1 under 40 ps, worst 28.9 ps

So the accumulators' clock may come later by some 35 ps, and the clock of tiles 1 and 6
later by some 85 ps at FF and 145 ps at SS, without a new miss; the branch
``clknet_4_3`` could come earlier by only about 28 ps before its one capture at 28.9 ps
of setup misses.

Slower cells of the same size
-----------------------------

The kit draws each cell's _R, _L and _SL variants with the same size, pins and
obstructions, and its hold buffers HB2xp67 and HB3xp67 with the size of BUFx2 and BUFx3
and input and output bars in the same places. A probe on the path into
``u_tap_acc.tap_coef[92]`` (-25.4 ps): its two BUFx2 as BUFx2 _R -20.1 ps, as HB2xp67
_L -9.0 ps, as HB2xp67 _R -0.4 ps; the same with the launching flip-flop as SDFHx1 _R
-10.5 ps from -18.9 ps. All 28 clock cells of the accumulators' branch (its gate, its
buffers and the three delay buffers that feed it alone) as _R moved that branch's
clock 20 ps later at FF and 62 ps at SS: 85 endpoints short of hold at FF became 44
(total -1,306 ps to -432 ps), setup at SS stayed at +20.5 ps in the probe.

The stage ``flow/scripts/top_holdswap_eco.tcl`` (``IQC_HOLD_SWAP``, after the
threshold-voltage ECO in ``make top-route``) does this on the routed database with the
flow's timer on the extracted route: first the branches named in
``IQC_HOLD_SWAP_SLOW_CLOCKS`` (the accumulators' gate), kept where the hold misses'
total improves and the worst setup slack holds; then, for each endpoint under
``IQC_HOLD_SWAP_MARGIN`` (10 ps), the hold buffers on its path to HB2xp67 or HB3xp67 _R
and the other cells, the launching flip-flop included, to _R, each swap kept only where
the endpoint gains, the cell's pins keep ``IQC_HOLD_SWAP_SETUP`` (15 ps) of setup slack
and no pin goes over the slew limit. A hold buffer becomes a hold buffer only where every
via that the route drops onto its pins lands on the new cell's pins; otherwise it becomes
BUFx2 _R. The stage reads the kit's _R LEF and Liberty itself, the final report reads the
Liberty when the design has an _R cell, and the GDS merge takes the kit's _R layout. The
route pass of the violations' ECO then checks and mends the route.

The tiles' clock
----------------

The stage ``flow/scripts/top_tileclock_eco.tcl`` (``IQC_TILE_CLOCK_ECO``, before the
swaps) puts a chain of ``IQC_TILE_CLOCK_DELAY_COUNT`` (3) BUFx12 between
``delaynet_10_clk`` and the clock pins of ``u_tile_1`` and ``u_tile_6``, at the pins'
centroid, legalized outside the keep-out box (the three cells landed at x = 160.0 to
160.2 um), and routes the four nets again. On ``flowR2bs2`` the flow's timer read the
tiles' clock arrival at the slow corner 242.2 -> 308.2 ps, hold misses 78 -> 68 (worst
-35.7 -> -27.9 ps) and setup unchanged (+19.8 ps), the chain's nets on their placement
estimate.

Not pursued: moving ``clkbuf_4_3__f_clk_regs`` to its leaves' centroid (x = 109.5 um)
would bring that branch earlier, but by no more than its capture at 28.9 ps of setup
allows; its route (``flowR2bca``, 6 threads) read 53 violations at 60% of the first pass
and was stopped once the tiles' clock was found to give the same paths more room.

Runs
----

``flowR2bw`` (the first form of the swaps, data paths only, 8 threads): 351 cells
swapped, 123 of them to hold buffers (131 buffers kept their kind for their vias); the
flow's timer read hold misses 78 -> 32 (worst -35.7 -> -32.7 ps). Its route pass read 7
violations after the first pass and was stopped for the next run.

``flowR2bz`` (the swaps of f63f089 alone, 4 threads for the ECO, 8 for the route): the
accumulators' branch, 44 clock cells (its gate, its buffers, its dummy loads and the
three delay buffers that feed it alone) to RVT, took the total of the hold misses from
-1,249.5 to -361.3 ps with the worst setup unchanged at +19.8 ps; then 222 cells (68 to
hold buffers, 79 buffers kept their kind for their vias). Flow's timer: hold misses 78
-> 16, worst -32.7 ps, total -198.7 ps. Route: 7, 4, 4, 0. The fill stage first stopped
on DPL-0050 (no RVT fillers); with the kit's RVT fillers in ``FILL_CELLS`` the fill,
final report and GDS followed. ``signoff run --only slack,electrical`` (not recorded):
hold at FF 16 endpoints (-39.4 ps, 0.2715 ns in all), at TT 7 (-20.1 ps), at SS 1
(-2.5 ps); setup +17.7 ps; slew unchanged. The 13 endpoints behind ``clknet_4_3`` fed by
``u_tile_6`` were left: their paths have one gate or none.

``flowR2bt`` (the order of ``make top-route``: the tiles' clock ECO, its route, then the
swaps and their route): the chain's route read 22, 0; the swaps (44 clock cells,
hold misses' total -1,053.2 -> -164.8 ps; then 201 cells, 68 to hold buffers) left the
flow's timer at 6 hold misses, worst -15.7 ps, total -33.9 ps, setup +19.8 ps; their
route read 4, 4, 4, 0. Fill, final report and GDS followed (``build/s15/finish.sh``, the
recipe of ``make top-final``'s last stages by hand).

Its first whole sign-off run failed LVS: 330 RVT cells were not at their places in the
GDS, since KLayout's DEF reader had no LEF for them and made empty cells. The top's
``ADDITIONAL_LEFS`` now lists the kit's RVT LEF, which the GDS merge's technology file
takes; the GDS merged again passed ``signoff run --only lvs``. Whole ``signoff run
--record`` (6 threads, ``runs/signoff_top.rst``): SIGNOFF OPEN, 26 groups passing, open
ir, slack and electrical, as before.

.. list-table::
   :header-rows: 1

   * - item
     - ``flowR2bs2``
     - ``flowR2bt``
   * - hold at SS / TT / FF, endpoints (in all at FF)
     - -4.2 ps (3) / -25.0 ps (41) / -42.5 ps (85, 1.306 ns)
     - -2.5 ps (1) / -3.7 ps (1) / -16.7 ps (5, 0.0367 ns)
   * - setup at SS
     - +10.9 ps
     - +17.7 ps
   * - slew pins over the limit, SS / TT / FF
     - 182 / 44 / 26
     - 182 / 44 / 26
   * - router violations, LVS, deck
     - 0, pass, pass
     - 0, pass, pass
   * - cell area, power
     - 3,635.4 um2, 202.27 mW
     - 3,636.1 um2, 202.26 mW

The five endpoints left at FF: ``u_feeder.eq_data[123]`` to ``u_reduce.pair_adapt[1]``'s
scan input (-16.7 ps, through a BUFx2 _R whose vias kept it from becoming a hold buffer),
``u_reduce.half_terms[244]`` to ``u_feeder.eq_data[130]`` (-10.1 ps),
``u_tap_acc.tap_coef[40]`` to ``u_feeder.eq_data[131]`` (-6.5 ps), ``u_tile_6`` to
``u_reduce.pair_adapt[1]`` (-2.0 ps) and ``u_tap_acc.gen_acc[7].acc[23]`` to
``u_tap_acc.tap_coef[95]`` (-1.4 ps); the first four are captured behind ``clknet_4_3``.
At SS, ``u_reduce.pair_terms[64]`` to ``u_settings.loop_on``'s scan input (-2.5 ps), as
on every run since ``flowR2bs``.

Own checks on ``flowR2bt``, one by one (``scripts/signoff_all.sh``'s top steps,
``build/s20/own_top.sh``): the top's floorplan check (SLVT 8.0% of 27,385 cells), the
chain check, the scan shift (with the RVT cells' models) and ``make check-ir`` (VDD
1.75%, VSS 2.28%) pass; flat timing fails with func setup -74.0 ps over 6 endpoints, as
on ``flowR2bs2``, and hold -16.7 ps at FF over 6 (worst tile skew 85.2 ps at TT, clock
slew 38.5 ps). The hand-off views were written by the recipe of ``make top-views`` by
hand. The picture ``runs/iqc_top_routed.png`` drawn again from ``flowR2bt``'s GDS came out
the same as ``flowR2bs2``'s: the ECOs changed no wire on M6 or M7 that the picture shows.

A third slew step first: ``flowR2b3``
-------------------------------------

``flowR2bs2``'s routed database through the stages of ``make top-route`` from the slew
stage on, by hand (``build/s20/stage.sh``, the recipe of ``cell_eco_stage``), at 6
threads:

* a third step of the slew ECO (its extract pass first): 29 of 30 drivers sized, 16 of
  them short of 300 ps (21 more in the keep-out box left as they are), 58 nets lost
  their wires; 182 -> 150 pins over the limit on the estimate. Its route: 1,377, 112,
  83, 44, 42, 38, 38, 0.
* A fourth step's ECO ran after it by a slip of the script that was to stop the chain
  there (29 drivers, 58 nets); its route was stopped before it wrote anything, and the
  next stage read the third step's routed database, so the fourth step is not in the
  layout.
* the threshold-voltage ECO: no setup swap, 3 slew drivers to SLVT (149 -> 146 pins).
* the tiles' clock ECO (cells at x = 160.0 to 160.2 um; tiles' clock at the slow corner
  308.3 ps; hold misses 68, worst -27.9 ps); its route: 22, 0.
* the swaps: the accumulators' branch (44 clock cells; hold misses' total -1,056.7 ->
  -166.2 ps, setup +18.9 ps unchanged), then 204 cells (69 to hold buffers, 78 buffers
  kept their kind for their vias); flow's timer: 6 hold misses, worst -15.7 ps, total
  -34.3 ps, 146 slew pins. Their route: 4, 4, 4, 0.
* fill, final report and GDS (the GDS merge with the RVT LEF: no cell without its LEF).

``signoff run --only slack,electrical`` on it read slew pins 146 / 38 / 20 at SS / TT /
FF against ``flowR2bt``'s 182 / 44 / 26, and the same hold (5 endpoints at FF, -16.7 ps,
37.0 ps in all; 1 at TT; 1 at SS), so ``flowR2bt`` gave way to it as the sign-off
layout. ``make top-route`` now runs the slew stage three times (``IQC_SPLIT_ECO_STEPS =
3``), as this layout did.

Whole ``signoff run --record`` of ``flowR2b3`` (10 threads, ``runs/signoff_top.rst``):
SIGNOFF OPEN, 26 groups passing, open ir, slack and electrical.

.. list-table::
   :header-rows: 1

   * - item
     - ``flowR2bt``
     - ``flowR2b3``
   * - hold at SS / TT / FF, endpoints (in all at FF)
     - -2.5 ps (1) / -3.7 ps (1) / -16.7 ps (5, 0.0367 ns)
     - -2.6 ps (1) / -3.7 ps (1) / -16.7 ps (5, 0.0370 ns)
   * - setup at SS
     - +17.7 ps
     - +17.6 ps
   * - slew pins over the limit, SS / TT / FF
     - 182 / 44 / 26
     - 146 / 38 / 20
   * - router violations, LVS, deck
     - 0, pass, pass
     - 0, pass, pass
   * - cell area, power
     - 3,636.1 um2, 202.26 mW
     - 3,643.2 um2, 202.33 mW

Own checks on ``flowR2b3``, one by one (``build/s20/own_top.sh``): the top's floorplan
check (SLVT 8.0% of 27,388 cells), the chain check, the scan shift and ``make check-ir``
(VDD 1.75%, VSS 2.28%) pass; flat timing fails with func setup -74.0 ps over 7
endpoints (216.7 ps in all) and hold -16.7 ps at FF over 6 (40.4 ps in all; TT: 1
endpoint, -3.7 ps); worst tile skew 85.3 ps at TT, clock slew 38.8 ps. The hand-off
views were written by the recipe of ``make top-views`` by hand, and
``runs/iqc_top_routed.png`` was drawn again from its GDS. ``build/flow/iqc_top`` points at
``flowR2b3``.

What is left
------------

* Hold: the five endpoints at FF and one each at TT and SS above. The branch
  ``clknet_4_3``'s long route is their common cause; a new placement that gives the
  strip's rows at x = 120 to 160 um room would let the tree's repair or delay cells
  reach them.
* Slew: 146 pins at SS; more 30-driver steps can follow, and the 21 drivers in the
  keep-out box are left as they are.
* ``make signoff`` has not run the new stages; ``flowR2b3`` was made stage by stage.
  The tiles' clock ECO names its tiles (``IQC_TILE_CLOCK_DELAY_TILES``) and stops
  (FLW-1042) if a rebuilt tree puts their clock pins on different nets.
