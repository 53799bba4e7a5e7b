# PIPIRIMA-IQC

PIPIRIMA-IQC is the IQ-imbalance and carrier-offset compensator of one receive chain of an
E-band backhaul modem. Every cycle of a 1.1 GHz clock it takes eight 8-bit I/Q samples,
derotates them with an NCO, filters them with a widely linear FIR whose taps adapt by
sign-error LMS, and hands eight 10-bit I/Q samples to the equalizer (8.8 GBd). It is built
in ASAP7 as a top level, `iqc_top`, with eight copies of a hardened lane tile, `iqc_tile`,
and three SRAMs.

<img src="runs/iqc_top_routed.png" width="640" alt="routed top: two rows of four lane tiles, the strip between them, the SRAMs in the west column">

The routed top of run `flowYe` (drawn by `make top-image` from its GDS): the top's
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
checkout at commit 00e339a, with the recorded figures, and on the current RTL (commit
83383a0's tree, the same tile layout), which the top's levels check needs after a change
to the top's RTL.

The top is built on an 11.88 um strip on a die of 362.988 by 182.52 um and starts at
48.8%, so the 54% of the plan is not met (`doc/plan.rst`, Top outline). Its layout on
the current RTL (with the kept memory acknowledge, commit 2a9a00b) is run `flowYe`
(`runs/flow_top_eighteenth.rst`): `make` from synthesis through the detailed route with
the loop core region at 55% (commit aeb3675), then the threshold-voltage ECO on the
router's own database, fill and GDS. Its whole `signoff run` with `--record` gives
SIGNOFF FAIL (`runs/signoff_top.rst`): setup at every corner, the bench, coverage,
mutants, equivalence, crossings, the SDC checks and power pass, and levels passes once
the tile's run was made again on the current RTL; the route keeps seven violations at
one spot (x = 136.0 to 136.8 um, under the M5 VDD strap at x = 136.5 um over the
densest pins of `u_tile_6`'s edge), so routing, LVS and the deck (M4.AUX.3 and M4.S.1,
two markers each) fail; hold misses at every corner (433 endpoints at FF, -34.8 ps), 143 pins
miss the slew limit at SS and one pin its capacitance limit, and the clock misses its
port skew limit at 34 port registers and its slew limit at one pin at TT. Each miss
stands in `signoff/pending` with its figure and what limits it. The design is not signed
off. The ECO stages that took the layout before the tag to 5 hold endpoints and 146
slew pins (split nets, stronger drivers, delay cells, the tiles' clock chain and slower
cells swapped in place; `flowR2b3` at commit f63f089, `runs/flow_top_fifteenth.rst`)
stay in `make top-route` but did not run on this layout, for lack of time.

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
| outline | about 2:1 | 1.99 (362.988 x 182.52 um; core 2.001) | f275f9d | `runs/flow_top_sixth.rst`, `make check-floorplan` on `flowY` |
| channels between tiles | at most 12 um, routing only | 3.24 um, no rows | 1c8330e | `make check-floorplan` |
| SLVT share | at most 35% | tile 19.4% synthesized, top 7.2% of the routed top's 26,938 cells | 2a9a00b (tile 2ac2a47) | floorplan check on `flowYe` (`runs/flow_top_eighteenth.rst`), `make check-floorplan` |
| scan chains (tile 2, top 8 through the tiles) | every flop on a chain | tile 964 + 965; top 2,377 a chain through the tiles, all 3,584 top flops | 2a9a00b (tile 2ac2a47) | `runs/scan_shift.rst`, chain and floorplan checks on `flowYe` (`runs/flow_top_eighteenth.rst`) |
| scan shift simulation | every chain shifts at its length | tile routed: pass; top routed (`flowYe`): pass, 8 chains of 2,377 (4,818 shift cycles) | 00e339a, 2a9a00b | `runs/scan_shift.rst`, `runs/flow_top_eighteenth.rst` |
| tile sign-off (timing in both modes at every corner, IR share 0.5%, DRC, LVS, gatesim) | SIGNOFF PASS | SIGNOFF PASS, 26 checks (record written again for loop latency 16); setup +10.3 ps, hold +7.1 ps, IR 0.30% | layout of 6926703, run at f275f9d | `runs/signoff_tile.rst` |
| top clock tree (SS, placement estimate) | 0 ps or better | setup +38.9 ps, hold +9.7 ps after the tree's repair (2,374 hold buffers; `flowX` on the tagged RTL: +11.5 ps, +9.3 ps, 1,898) | 2a9a00b | `runs/flow_top_eighteenth.rst` (`flowY`) |
| top global route | no overflow | 0, 675,196 um; setup -57.3 ps and hold -27.2 ps on the route, setup +80.2 ps after the size pass, hold -26.5 ps | 2a9a00b | `runs/flow_top_eighteenth.rst` (`flowY`) |
| top detailed route | no violations | 7 left, missed: 7 after the router's 15 passes (`flowY`; `flowX` 3 and `flowW` 38 at other placements); a round of the violations' ECO read 193, 20, 17, 16, 16, 7, 7 and was stopped for time. All stand at x = 136.0 to 136.8 um, where the M5 VDD strap at x = 136.5 um drops a via stack to every rail over a tile's densest pins. (Before the tag: 0 after the ECOs on `flowR2`'s route, `runs/flow_top_twelfth.rst` to `runs/flow_top_fifteenth.rst`.) | 2a9a00b | `runs/flow_top_eighteenth.rst` |
| top setup and hold, flow's timer on the extracted route after the ECOs (scan_en free, no setup check on it) | 0 ps or better | setup +4.2 ps after the threshold-voltage ECO (224 cells to SLVT; -40.2 ps over 19 endpoints before it); hold -29.7 ps at the flow's fast corner (422 endpoints); 143 slew pins, no capacitance pin; open | 2a9a00b | `runs/flow_top_eighteenth.rst` (`flowYe`) |
| top sign-off (clock, hold at FF, IR share 2.5%, DRC, LVS) | SIGNOFF PASS | whole run with `--record`, SIGNOFF FAIL, 21 groups passing: setup met at every corner in both modes, power 201.76 mW; hold -34.8 ps (FF, 433 endpoints, 5.155 ns in all), -19.1 ps (TT, 104) and -4.2 ps (SS, 3); 143 slew pins at SS (4 TT, 17 FF), 1 capacitance pin (23.7 fF against 23.04); clock port skew 60.1 ps against 45.45 (34 of 553 port registers) and clock slew 69.0 ps at TT (1 pin); seven router violations at x = 136.5 um, so routing, LVS and the deck (M4.AUX.3 and M4.S.1) fail; IR 3.36% (VDD) and 3.85% (VSS) in sign-off's model, a 'tool:' row; levels failed because the tile's whole run predates the RTL change, and passes after the tile's run made again on the same layout (SIGNOFF PASS, figures as recorded); the output hold row of `flowXe` was stale (nothing failed under it) and is removed | layout of `flowYe` (2a9a00b) | `runs/signoff_top.rst` |
| top static IR drop, own check standing in for sign-off's ir (tiles' straps cut at 5.4 um, each SRAM at 5 mW) | 2.5% a rail (3% shared with the tile's 0.5%) | VDD 1.71%, VSS 2.22% on `flowYe` (`flowXe`: 1.66% and 2.25%); fed by three bumps it fails at 53.08% as it must (sign-off's model: 3.36% and 3.85% at the tiles' nodes, a 'tool:' row) | 2a9a00b | `runs/flow_top_eighteenth.rst` |
| flat timing of both levels (SS setup, FF hold, both modes) | 0 ps or better | routed top (`flowYe`): setup passes in both modes (func +4.2 ps at SS), hold -37.7 ps at FF (416 endpoints in each mode, 4,975.6 ps in all); worst skew between the top's registers and a tile's 149.7 ps at SS (110.1 ps at TT), clock slew 69.0 ps at TT (`flowXe`: hold -15.7 ps over 43) | 2a9a00b | `runs/flow_top_eighteenth.rst`, `runs/flat_timing.rst` |

Open items:

* The route of `flowYe` keeps seven violations (four shorts, three spacings) at
  x = 136.0 to 136.8 um, y = 87.3 to 88.9 um, where the M5 VDD strap at x = 136.5 um runs
  through the strip's rows and drops a via stack to every VDD rail over the densest pins
  of `u_tile_6`'s edge. `flowX` and `flowW`, at other placements, left their last
  violations at the same spot, so the strap, not the loop core's cells, is the cause;
  moving or thinning the strip's straps there is the next attempt. Routing, LVS and the
  deck fail on it. One capacitance pin (`_37099_/Y`, 23.7 fF against 23.04) fails too;
  each has its row in `signoff/pending`.
* The bench's `handshake` run fails on the RTL before the tag and passes on it, but its
  window reads cannot reach the case that the memory handshake's tag guards against: a
  compute reset keeps a set memory acknowledge, so no read is answered twice, and a
  read right behind is refused while the loaded flag is clear. Two mutants made by hand
  outside sign-off's draw pass every run (a window read that completes on either memory
  line, and a transfer busy on its own line only).

* Hold: 433 endpoints miss at FF, by 34.8 ps at worst and 5.155 ns in all (104 at TT,
  3 at SS), worst from `u_tile_1/out_data[7]` to `u_feeder.eq_data[27]`. The route moved
  the fast corner's hold from +9.7 ps after the tree to -29.7 ps over 422 endpoints. The
  delay cells, the tiles' clock chain and the swaps in place, which took the layout
  before the tag from 85 endpoints to 5 (`runs/flow_top_fifteenth.rst`), did not run on
  `flowYe`.
* The clock: 34 of 553 port registers of `clk` miss the port skew limit (60.1 ps against
  45.45 at SS, worst `u_feeder.eq_data[133]`) and one clock pin misses the slew limit at
  TT (`u_nco.phs_lane[1]`, 69.0 ps against 60); `flowXe` passed both. Not analysed yet.
* The swaps in place put the kit's RVT cells in the layout before the tag, which the
  plan's threshold-voltage mix did not foresee; `flowYe` has none from them.
* Slew: 143 pins over the limit at SS (4 at TT, 17 at FF) after the threshold-voltage
  ECO's 64 drivers. The slew ECO's steps of about 30 stronger drivers each, which took
  the layout before the tag from 337 pins to 146, did not run on `flowYe`; 140 drivers
  at once did not route in the strip's crowded rows (`runs/flow_top_fourteenth.rst`).
* IR drop: sign-off reads 3.36% (VDD) and 3.85% (VSS) at the tiles' nodes; its model
  takes each tile's current in at the middle of its straps and adds 5 mW to each SRAM's
  own power, where the specification gives each SRAM 5 mW in all. The row is a 'tool:'
  row, and the own check `make check-ir` stands in: VDD 1.71% and VSS 2.22% against
  2.5% on `flowYe` (`runs/flow_top_eighteenth.rst`).
* The top starts at 48.8%, not 54%: the 9.72 um strip (53.1%, 56.0% with the half-sum
  stage) did not route, a 5.4 um strip (57.5%) missed placed timing by 110 ps, and a
  7.56 um strip diverged in global placement (`runs/flow_top_strip756.rst`,
  `runs/flow_top_sixth.rst`).
* Flat timing of the whole hierarchy, which sees each tile's own clock arrival, fails
  on `flowYe`: hold -37.7 ps at FF (416 endpoints in each mode), while setup passes in
  both modes (func +4.2 ps at SS). The top's floorplan and chain checks, the scan shift,
  `make check-ir` and the hand-off SDC checks pass on `flowYe`; these own checks, the
  top's views and the hand-off ran one by one, not through `make signoff`, the hand-off
  as `make handoff`'s recipe without its prerequisites (`runs/flow_top_eighteenth.rst`).
* `make handoff` runs the tile's flow through `make tile-routed-views`, and ORFS
  takes every file under `rtl/` as an input of the tile's synthesis, since the tile's
  synthesis reads them all. After a change to the top's RTL alone it therefore starts
  the tile again from synthesis: on `flowYe` it rewrote the tile's synthesis,
  floorplan and placement results and was stopped in the tree stage, before anything
  from the tree on was written, so the tile's final database, GDS and views are the
  ones its sign-off judged. The next `make` of the tile will run its tree and route
  again from that placement; ORFS's tile inputs should be narrowed to the tile's own
  files. On `flowYe` the hand-off then ran as the recipe alone, by hand. A top run made after a rewrite of
  the tile's GDS counts the tiles at 0 W (`flowXe`, `runs/signoff_top.rst`): run the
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
  before the ECO stages on the routed database. On a clean clone of f29316b it built the
  tile and the top's detailed route (35 violations after 15 passes, as before) and was
  stopped after 4 hours 20 minutes in the first round of the violations' ECO, whose
  passes no longer converged (384, 128, 78, 77); the later stages, the whole sign-off and
  the own checks did not run (`runs/flow_top_fourteenth.rst`). `make signoff` with
  its defaults would run the second ECO round, which did not converge on `flowX`'s
  route, and the cell ECOs. `flowYe` was made by `make` through the detailed route, with
  the first ECO round stopped for time before it wrote anything, then by the
  threshold-voltage ECO's passes and `make top-final` run by hand. The tiles' clock ECO and the swaps have not run inside
  `make top-route`.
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
model's own tests and the four-state reset simulation. CI also runs the top's floorplan
stage and checks that database and the top's flow settings (`make
check-floorplan-top-early`): pin sides, the places and orientations of the tiles and
SRAMs, channel widths, keep-outs without rows, the loop core's placement region, the
fixed TX stages, signal and supply layers, and the starting utilization. The scan chains,
the cells in the keep-outs and the loop core's registers are placed only later in the
flow, so CI reports them as not checked, and a damaged copy of the floorplan must fail
the same check. The full check (`make check-floorplan`) needs the top's placed database
and fails without it. On this machine CI took 22 minutes with ten cores on a clean
clone of commit aeb3675, beside a detailed route of the top.

`make signoff`, outside CI, builds both levels from the checkout to GDS and their hand-off
views (`make handoff`: GDS, LEF, Liberty at SS and FF, netlist and SPEF of each level, the
top's LEF and Liberty being its abstract, and an SDC for each level in the func and shift
modes, written flat from the committed constraints as sign-off reads them and read back
alone on the final netlist), then runs the whole `signoff run` of each level
and the project's own checks (`scripts/signoff_all.sh`): the floorplan and scan check, the
chain walk, the scan shift simulation, flat timing of the whole hierarchy with its clock
report across levels, the four-state reset simulation and the top's static drop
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
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | ORFS settings and the project's hooks for both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `runs/` | the run table, run records, report excerpts and layout pictures |
