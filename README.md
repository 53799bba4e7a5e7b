# PIPIRIMA-IQC

PIPIRIMA-IQC is the IQ-imbalance and carrier-offset compensator of one receive chain of an
E-band backhaul modem. Every cycle of a 1.1 GHz clock it takes eight 8-bit I/Q samples,
derotates them with an NCO, filters them with a widely linear FIR whose taps adapt by
sign-error LMS, and hands eight 10-bit I/Q samples to the equalizer (8.8 GBd). It is built
in ASAP7 as a top level, `iqc_top`, with eight copies of a hardened lane tile, `iqc_tile`,
and three SRAMs.

<img src="runs/iqc_top_routed.png" width="640" alt="routed top: two rows of four lane tiles, the strip between them, the SRAMs in the west column">

The routed top of run `flowAB` (drawn by `make top-image` from its GDS): the top's
wires on M6 (horizontal) and M7 (vertical) over the eight lane tiles, the strip between
the two rows of tiles, and the west column with the SRAMs.

## Status

The specification, the bit-exact model, the RTL, the testbench and the constraints are in
place. The RTL is frozen at commit 255881f, with three changes since: the half-sum stage
of the reduction (commit 5ff46df, loop latency 16 of 18), made for the routed top's
timing; the handshakes' tag bit (commit 00e339a), which keeps a transfer from completing
on an acknowledge that a compute reset made the `clk` side repeat for the transfer before
it (`runs/flow_top_sixteenth.rst`); and the memory acknowledge that a compute reset keeps
(commit 2a9a00b), so that a window read's data register never reloads while the APB side
can take it (bench run `pointer_cut`). The plan's section Floorplan and outline budget
lists them.

The lane tile is stitched, clock-treed, routed and streamed to GDS, and its whole
`signoff run` gives SIGNOFF PASS (`runs/signoff_tile.rst`), again on a rebuild from the
checkout at commit fa0e745 on a new machine (`make tile-routed-views NUM_CORES=8`), with
every recorded figure the same, and once more after `make handoff` had streamed its GDS
again (`runs/flow_top_nineteenth.rst`, `runs/flow_top_twentieth.rst`).

The top is built on an 11.88 um strip on a die of 362.988 by 182.52 um and starts at
48.8%, so the 54% of the plan is not met (`doc/plan.rst`, Top outline). Its layout on
the current RTL is run `flowAB` (`runs/flow_top_twentieth.rst`): the detailed route of
`flowAA` (`runs/flow_top_nineteenth.rst`; `make` from synthesis with the flow of commit
7bf2e5b, whose strip straps stand in the gaps between `u_tile_6`'s loop-edge pins, M5
offset 0.540 um), then the post-route stages of commit edc92de (the violations' ECO,
delay cells, threshold-voltage swaps, one split step, the tiles' clock chain, swaps in
place and a last delay-cell stage that also takes the keep-out box's hold misses), fill
and GDS. Its whole `signoff run` with `--record` gives SIGNOFF FAIL
(`runs/signoff_top.rst`). The route has no violations; routing, LVS, the deck, the
clocks' port skew and slew, the bench, gatesim, coverage, mutants, equivalence,
crossings, the SDC checks, power and levels pass. Setup and hold pass at every corner
in both modes, and no pin is over its capacitance limit; hold and capacitance failed
only on the pending rows of the layout before, under which nothing failed, and those
rows are removed. 75 pins miss the slew limit at SS (4 at TT, 1 at FF), and sign-off's
drop analysis stays a 'tool:' row. Each miss stands in `signoff/pending` with its figure
and what limits it. The design is not signed off. Flat timing of the whole hierarchy,
an own check, misses hold by 0.1 ps at one endpoint at FF. Against the figures stated
before the RTL's two last changes (`flowR2b3`, commit f63f089: hold -16.7 ps over 5
endpoints at FF, -3.7 ps over 1 at TT, -2.6 ps over 1 at SS, flat timing's hold -16.7 ps
over 6; 146, 38 and 20 slew pins; no capacitance pin), every one of these items is as
good or better.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| sustained throughput (`bench_symbols_per_cycle`) | at least 8 | 8 | 6926703 | `runs/signoff_tile.rst` |
| loop latency (`bench_loop_latency_cycles`) | at most 18 | 16 since the half-sum stage (15 before) | 5ff46df (6926703) | top bench group, `runs/flow_top_fifth.rst` (`runs/signoff_tile.rst`) |
| coverage, lines and branches | 90% | tile 100% and 100%, top 99.6% and 98.1% (474 of 476 lines, 157 of 160 branches with the `pointer_cut` run) | 77eb1b7 (top 7d67aa3) | `runs/function.rst`, `runs/flow_top_eighteenth.rst` |
| mutants caught, all and control | 85% and 70% | tile 93.3% and 95%, top 100% and 100% (30 of 30, 20 of 20) | 77eb1b7 (top 7d67aa3) | `runs/function.rst`, `runs/flow_top_eighteenth.rst` |
| tile size (logic cells, `TAPS = 3`) | estimate 27,000 | 28,140 | 02236a5 | `runs/flow_first_synthesis.rst` |
| top's own size (logic cells) | estimate 18,000 | 19,843 | 255881f | `runs/flow_first_synthesis.rst` |
| tile starting utilization | 60% | 60.1% | 08d2db7 | `runs/flow_tile_placed.rst` |
| top starting utilization (own cells over placeable rows) | 54% | 48.8% with the 11.88 um strip, missed (the 9.72 um strip started at 53.1%, 56.0% with the half-sum stage, and did not route) | f275f9d | `runs/flow_top_sixth.rst`, `doc/plan.rst` (Top outline) |
| outline | about 2:1 | 1.99 (362.988 x 182.52 um; core 2.001) | f275f9d | `runs/flow_top_sixth.rst`, floorplan check on `flowAB` |
| channels between tiles | at most 12 um, routing only | 3.24 um, no rows | 1c8330e | `make check-floorplan` |
| SLVT share | at most 35% | tile 19.4% synthesized, top 6.3% of the routed top's 27,496 cells | edc92de (tile 2ac2a47) | floorplan check on `flowAB` (`runs/flow_top_twentieth.rst`), `make check-floorplan` |
| scan chains (tile 2, top 8 through the tiles) | every flop on a chain | tile 964 + 965; top 2,377 a chain through the tiles, all 3,584 top flops | edc92de (tile 2ac2a47) | `runs/scan_shift.rst`, chain and floorplan checks on `flowAB` (`runs/flow_top_twentieth.rst`) |
| scan shift simulation | every chain shifts at its length | tile routed: pass; top routed (`flowAB`): pass, 8 chains of 2,377 (4,818 shift cycles) | 00e339a, edc92de | `runs/scan_shift.rst`, `runs/flow_top_twentieth.rst` |
| tile sign-off (timing in both modes at every corner, IR share 0.5%, DRC, LVS, gatesim) | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +10.3 ps, hold +7.1 ps, IR 0.30%; every figure the same on the rebuild from the checkout on a new machine | layout of 6926703, rebuilt at fa0e745 | `runs/signoff_tile.rst`, `runs/flow_top_nineteenth.rst` |
| top clock tree (SS, placement estimate) | 0 ps or better | setup +13.0 ps, hold +9.6 ps after the tree's repair (2,587 hold buffers); port registers within 18.9 ps of their mean (limit 45.45) on the global route's placement estimate | 7bf2e5b | `runs/flow_top_nineteenth.rst` (`flowAA`) |
| top global route | no overflow | 0, 655,865 um; setup -228.5 ps and hold -25.4 ps on the route, setup +80.1 ps after the size pass, hold -25.9 ps | 7bf2e5b | `runs/flow_top_nineteenth.rst` (`flowAA`) |
| top detailed route | no violations | 0: 8 spacings after the router's 15 passes (none a short; `flowY` left 7 with 4 shorts under the strap at x = 136.5 um), 0 after one round of the violations' ECO (172, 21, 23, 17, 17, 0 on `flowAB`), and 0 after each later ECO's route pass | 7bf2e5b, post-route edc92de | `runs/flow_top_nineteenth.rst` (`flowAA`), `runs/flow_top_twentieth.rst` (`flowAB`) |
| top setup and hold, flow's timer on the extracted route after the ECOs (scan_en free, no setup check on it) | 0 ps or better | setup +14.66 ps; no hold violation; 75 slew pins, no capacitance pin (the nearest 1.5 fF under its limit) | edc92de | `runs/flow_top_twentieth.rst` (`flowAB`) |
| top sign-off (clock, hold at FF, IR share 2.5%, DRC, LVS) | SIGNOFF PASS | whole run with `--record`, SIGNOFF FAIL, 26 groups passing: setup +15.4 ps and hold +4.5 ps (FF), +15.1 ps (TT), +25.1 ps (SS) at every corner in both modes, no capacitance pin, power 201.13 mW; routing, LVS, the deck and the clocks pass; hold and capacitance failed only on the previous layout's pending rows, now removed; 75 slew pins at SS (4 TT, 1 FF); IR 3.36% (VDD) and 3.85% (VSS) in sign-off's model, a 'tool:' row | layout of `flowAB` (edc92de) | `runs/signoff_top.rst` |
| top static IR drop, own check standing in for sign-off's ir (tiles' straps cut at 5.4 um, each SRAM at 5 mW) | 2.5% a rail (3% shared with the tile's 0.5%) | VDD 1.56%, VSS 2.18% on `flowAB` (`flowAAe`: 1.76% and 2.37%); fed by three bumps it fails at 52.90% as it must (sign-off's model: 3.36% and 3.85% at the tiles' nodes, a 'tool:' row) | edc92de | `runs/flow_top_twentieth.rst` |
| flat timing of both levels (SS setup, FF hold, both modes) | 0 ps or better | routed top (`flowAB`): setup passes in both modes (func +15.4 ps at SS), hold -0.1 ps at FF (1 endpoint in each mode, missed); worst skew between the top's registers and a tile's 106.0 ps at SS (71.4 ps at TT), clock slew 35.5 ps at TT | edc92de | `runs/flow_top_twentieth.rst`, `runs/flat_timing.rst` |

Open items:

* Slew: 75 pins over the limit at SS (4 at TT, 1 at FF) on `flowAB`, after the
  threshold-voltage ECO's 77 drivers and one split step (182 pins before that step).
  More split steps of about 30 drivers each are the next attempt; 140 drivers at once
  did not route in the strip's crowded rows (`runs/flow_top_fourteenth.rst`).
* Flat timing's hold: -0.1 ps at FF at one endpoint in each mode on `flowAB`
  (`u_tile_7`'s `u_gradient.grd_terms[110]` to `u_reduce.pair_terms[121]/D`), where
  sign-off, which times the tiles by their views, reads hold met (+4.5 ps at FF). Flat
  timing sees `u_tile_7`'s registers clocked 10.9 ps before the mean of the top's. The
  endpoint has a delay cell from the first delay-cell stage, and the stages time on the
  tiles' views; the miss is listed, not mended.
* The last delay-cell stage's placement estimate read `u_settings.loop_on/SI` worse
  after its delay cell (-2.8 to -6.1 ps), since it gives the long net into the cell less
  delay than its routed wire has; sign-off reads it met, as the trial's extracted route
  did. The stage keeps a cell whatever that estimate says.
* The bench's `handshake` run fails on the RTL before the tag and passes on it, but its
  window reads cannot reach the case that the memory handshake's tag guards against: a
  compute reset keeps a set memory acknowledge, so no read is answered twice, and a
  read right behind is refused while the loaded flag is clear. Two mutants made by hand
  outside sign-off's draw pass every run (a window read that completes on either memory
  line, and a transfer busy on its own line only).
* Sign-off's bench, coverage and mutants see the RTL at `TAPS = 3` only, where the code
  that writes a history snapshot's second word is not elaborated. The five-tap check
  (`make check-taps5`, `runs/taps5.rst`) plays one run, `history`, on the RTL built at
  `TAPS = 5` and catches all 8 one-line faults of its list (7 in that code, 1 in the
  pointer's step of two words); one more fault in that code (the second-word flag's
  reset value) changes no output (`doc/verification.rst`, Five taps). No other run,
  gate-level simulation or layout exists at five taps.
* The swaps in place put the kit's RVT cells in the layout (42 clock cells and part of
  301 swapped cells on `flowAB`), which the plan's threshold-voltage mix did not
  foresee.
* IR drop: sign-off reads 3.36% (VDD) and 3.85% (VSS) at the tiles' nodes; its model
  takes each tile's current in at the middle of its straps and adds 5 mW to each SRAM's
  own power, where the specification gives each SRAM 5 mW in all. The row is a 'tool:'
  row, and the own check `make check-ir` stands in: VDD 1.56% and VSS 2.18% against
  2.5% on `flowAB` (`runs/flow_top_twentieth.rst`).
* The top starts at 48.8%, not 54%: the 9.72 um strip (53.1%, 56.0% with the half-sum
  stage) did not route, a 5.4 um strip (57.5%) missed placed timing by 110 ps, and a
  7.56 um strip diverged in global placement (`runs/flow_top_strip756.rst`,
  `runs/flow_top_sixth.rst`).
* The top's floorplan (24 of 24) and chain checks, the scan shift, `make check-ir` and
  the hand-off SDC checks pass on `flowAB`, and flat timing fails on the endpoint above;
  these own checks and `make handoff` ran one by one, not through `make signoff`
  (`runs/flow_top_twentieth.rst`).
* `make handoff` streams each level's GDS again even when nothing it derives from
  changed (ORFS's finish stage; the same DEF, new bytes), and ORFS takes every file
  under `rtl/` as an input of the tile's synthesis, so after a change to the top's RTL
  alone it starts the tile again from synthesis; ORFS's tile inputs should be narrowed to
  the tile's own files. On `flowAB` it ran after the top's whole run; the tile's whole
  run was then made again on the new GDS (SIGNOFF PASS, the same figures). A top run made after a rewrite
  of the tile's GDS counts the tiles at 0 W (`flowXe`, `runs/signoff_top.rst`): run the
  top's sign-off before `make handoff`, or the tile's again after it.
* The capture RAMs' clock chains start from the net just below the root and arrive some
  90 ps after their target; their input hold is left to the hold repair. The per-pin
  SRAM hold was last read on `flowG2` (the history RAM's `wd_in[234]` missed by 0.15 ps
  at FF).
* The flow takes `scan_en`'s setup out of every repair (commit d367cc1), since both
  modes hold it constant, and its delay is timed by no mode.
* The final reduction's adders sit at the strip's west end, not at its centre (`flowA`,
  `runs/flow_top_fifth.rst`).
* `make signoff` last ran whole on a clean clone of 2d15cfb (`runs/flow_top_eleventh.rst`),
  before the ECO stages on the routed database. `flowAB` takes `flowAA`'s detailed route
  (made by `make top-synth`, `make top-grt` and `make top-final` from an empty build
  folder) and runs the post-route stages of commit edc92de in three steps by hand, with
  make's own stage macros in `make top-route`'s order (`runs/flow_top_twentieth.rst`);
  the whole chain has not run in one `make`.
* The scan shift simulation covers shift only, with no capture, and its must-fail run
  breaks a link in the tile, not inside a tile at the top. The scan flip-flops are mapped
  in synthesis, not swapped by an odb script as planned (`runs/flow_top_exceptions.rst`).
* SRAM figures rest on the fakeram typical views and are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`) and OpenSTA, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and KLayout. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's
flow through global placement with its gate on unconstrained endpoints, unmatched SDC
names, macro legality and supply connections, the tile's floorplan check and its run on a
broken layout, `signoff run --early` on the placed tile and the synthesized top, the
model's own tests, the four-state reset simulation and the five-tap check (`make
check-taps5`: the top built at `TAPS = 5` plays the model's five-tap history run, the
only run in which a snapshot takes two RAM words, and each one-line fault of
`scripts/taps5/faults.tsv` must make it fail). CI also runs the top's floorplan
stage and checks that database and the top's flow settings (`make
check-floorplan-top-early`): pin sides, the places and orientations of the tiles and
SRAMs, channel widths, keep-outs without rows, the loop core's placement region, the
fixed TX stages, signal and supply layers, and the starting utilization. The scan chains,
the cells in the keep-outs and the loop core's registers are placed only later in the
flow, so CI reports them as not checked, and a damaged copy of the floorplan must fail
the same check. The full check (`make check-floorplan`) needs the top's placed database
and fails without it. On this machine CI took 15 minutes with eight cores on a clean
clone of commit a54b71b, 2 of them in the five-tap check (`runs/taps5.rst`).

`make signoff`, outside CI, builds both levels from the checkout to GDS and their hand-off
views (`make handoff`: GDS, LEF, Liberty at SS and FF, netlist and SPEF of each level, the
top's LEF and Liberty being its abstract, and an SDC for each level in the func and shift
modes, written flat from the committed constraints as sign-off reads them and read back
alone on the final netlist), then runs the whole `signoff run` of each level
and the project's own checks (`scripts/signoff_all.sh`): the floorplan and scan check, the
chain walk, the scan shift simulation, flat timing of the whole hierarchy with its clock
report across levels, the four-state reset simulation, the five-tap check and the top's static drop
(`make check-ir`, which stands in for sign-off's ir check at the top), each with a run
that must fail.
The Makefile also has a target for each stage of both levels.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, verification, design review |
| `rtl/` | SystemVerilog, one module a file; `rtl/macro/` holds the history RAM's model |
| `model/` | the bit-exact, cycle-accurate reference model and the case generator |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | the bench's cases, written by `model/gen_cases.py` |
| `tests/cases_taps5/` | the five-tap check's case, written by the model at `TAPS = 5` |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | ORFS settings and the project's hooks for both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `runs/` | the run table, run records, report excerpts and layout pictures |
