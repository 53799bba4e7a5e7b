# PIPIRIMA-IQC

PIPIRIMA-IQC is the IQ-imbalance and carrier-offset compensator of one receive chain of an
E-band backhaul modem. Every cycle of a 1.1 GHz clock it takes eight 8-bit I/Q samples,
derotates them with an NCO, filters them with a widely linear FIR whose taps adapt by
sign-error LMS, and hands eight 10-bit I/Q samples to the equalizer (8.8 GBd). It is built
in ASAP7 as a top level, `iqc_top`, with eight copies of a hardened lane tile, `iqc_tile`,
and three SRAMs.

<img src="runs/iqc_top_routed.png" width="640" alt="routed top: two rows of four lane tiles, the strip between them, the SRAMs in the west column">

The routed top of run `flowR2b3` (drawn by `make top-image` from its GDS): the top's
wires on M6 (horizontal) and M7 (vertical) over the eight lane tiles, the strip between
the two rows of tiles, and the west column with the SRAMs.

## Status

The specification, the bit-exact model, the RTL, the testbench and the constraints are in
place. The RTL is frozen at commit 255881f, with two changes since: the half-sum stage of
the reduction (commit 5ff46df, loop latency 16 of 18), made for the routed top's timing,
and the handshakes' tag bit (commit 00e339a), which keeps a transfer from completing on
an acknowledge that a compute reset made the `clk` side repeat for the transfer before it
(`doc/plan.rst`, Floorplan and outline budget; `runs/flow_top_sixteenth.rst`).

The lane tile is stitched, clock-treed, routed and streamed to GDS, and its whole
`signoff run` gives SIGNOFF PASS (`runs/signoff_tile.rst`), again on a rebuild from the
checkout at commit 00e339a, with the recorded figures.

The top is built on an 11.88 um strip on a die of 362.988 by 182.52 um and starts at
48.8%, so the 54% of the plan is not met (`doc/plan.rst`, Top outline). Its sign-off
layout is run `flowR2b3` (`runs/flow_top_fifteenth.rst`): the detailed route of `flowR2`
taken through the ECO stages of `make top-route` on the routed database (the route's
leftovers, splitting the widest slew nets, a delay cell before each endpoint short of
hold, threshold-voltage swaps, three steps of stronger drivers for some 30 slew nets
each, a chain of delay cells before the clock pins of tiles 1 and 6, and slower cells
of the same size swapped in where hold needs them). Its whole `signoff run` gives SIGNOFF OPEN
with 26 groups passing (`runs/signoff_top.rst`); routing, LVS, the deck, setup and the
clocks pass, and every miss stands in `signoff/pending`. The design is not signed off.
That layout carries the RTL of commit 8fd9627, from before the handshakes' tag, and its
database is not on this machine. The tagged RTL has been taken by `make` through
synthesis, placement, the tree and the global route (no overflow) and thirteen passes of
detailed routing, down to 38 violations, and was stopped in the 14th (run `flowW`,
`runs/flow_top_sixteenth.rst`). So the top's layout figures in the table below are of
`flowR2b3`, and the tagged RTL has no routed, signed-off top yet.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| sustained throughput (`bench_symbols_per_cycle`) | at least 8 | 8 | 6926703 | `runs/signoff_tile.rst` |
| loop latency (`bench_loop_latency_cycles`) | at most 18 | 16 since the half-sum stage (15 before) | 5ff46df (6926703) | top bench group, `runs/flow_top_fifth.rst` (`runs/signoff_tile.rst`) |
| coverage, lines and branches | 90% | tile 100% and 100%, top 99.6% and 98.1% (474 of 476 lines, 155 of 158 branches with the `handshake` run) | 77eb1b7 (top 530171c) | `runs/function.rst`, `runs/flow_top_sixteenth.rst` |
| mutants caught, all and control | 85% and 70% | tile 93.3% and 95%, top 100% and 100% (30 of 30, 20 of 20) | 77eb1b7 (top 530171c) | `runs/function.rst`, `runs/flow_top_sixteenth.rst` |
| tile size (logic cells, `TAPS = 3`) | estimate 27,000 | 28,140 | 02236a5 | `runs/flow_first_synthesis.rst` |
| top's own size (logic cells) | estimate 18,000 | 19,843 | 255881f | `runs/flow_first_synthesis.rst` |
| tile starting utilization | 60% | 60.1% | 08d2db7 | `runs/flow_tile_placed.rst` |
| top starting utilization (own cells over placeable rows) | 54% | 48.8% with the 11.88 um strip, missed (the 9.72 um strip started at 53.1%, 56.0% with the half-sum stage, and did not route) | f275f9d | `runs/flow_top_sixth.rst`, `doc/plan.rst` (Top outline) |
| outline | about 2:1 | 1.99 (362.988 x 182.52 um; core 2.001) | f275f9d | `runs/flow_top_sixth.rst`, `make check-floorplan` on `flowY` |
| channels between tiles | at most 12 um, routing only | 3.24 um, no rows | 1c8330e | `make check-floorplan` |
| SLVT share | at most 35% | tile 19.4% synthesized, top 8.0% of the routed top's 27,388 cells (6.8% after the tree) | f63f089 (tile 2ac2a47) | floorplan check on `flowR2b3` (`runs/flow_top_fifteenth.rst`), `make check-floorplan` |
| scan chains (tile 2, top 8 through the tiles) | every flop on a chain | tile 964 + 965; top 2,375 or 2,376 a chain through the tiles, all 3,574 top flops, each chain ending at most four buffers from its `scan_out` buffer | 3999fdf (tile 2ac2a47) | `runs/scan_shift.rst`, `runs/flow_top_tenth.rst` (chain and floorplan checks on `flowR2`; both pass again on `flowR2e`, `flowR2b`, `flowR2bk`, `flowR2bs`, `flowR2bs2`, `flowR2bt` and `flowR2b3`, `runs/flow_top_twelfth.rst`, `runs/flow_top_thirteenth.rst`, `runs/flow_top_fourteenth.rst`, `runs/flow_top_fifteenth.rst`) |
| scan shift simulation | every chain shifts at its length | tile routed: pass; top routed (`flowR2b3` and `flowR2bt`, with RVT cells, as on `flowR2`, `flowR2e`, `flowR2b`, `flowR2bk`, `flowR2bs` and `flowR2bs2`): pass, 8 chains of 2,375 or 2,376 (4,816 shift cycles) | 3999fdf, f63f089 | `runs/scan_shift.rst`, `runs/flow_top_tenth.rst`, `runs/flow_top_fifteenth.rst` |
| tile sign-off (timing in both modes at every corner, IR share 0.5%, DRC, LVS, gatesim) | SIGNOFF PASS | SIGNOFF PASS, 26 checks (record written again for loop latency 16); setup +10.3 ps, hold +7.1 ps, IR 0.30% | layout of 6926703, run at f275f9d | `runs/signoff_tile.rst` |
| top clock tree (SS, placement estimate) | 0 ps or better | setup +2.2 ps, hold +9.1 ps after the tree's repair (2,348 hold buffers; 4 register clock pins fed by chains of their own; `flowG2`: -0.1 ps, +9.4 ps, 2,435) | 3999fdf | `runs/flow_top_tenth.rst` (`flowR1`) |
| top global route | no overflow | 0, 680,578 um; setup -176.1 ps and hold -23.7 ps on the route, setup +31.9 ps after the size pass, short of its 80 ps margin (`flowG2`: 681,570 um, +23.4 ps) | 3999fdf | `runs/flow_top_tenth.rst` (`flowR1`) |
| top detailed route | no violations | 0 after the violations' ECO (`flowR2`'s route: 5 after 15 passes, capped; first round 2, second round 0), 0 again after the split nets' route and one round (`flowR2b`) after the hold cells' route (`flowR2bk`, 10 passes) after each step of the slew ECO's 30 drivers (`flowR2bs`, 7 passes; `flowR2bs2`, 6 passes), and after a third slew step (`flowR2b3`: 8 passes), the tiles' clock chain (22, 0) and the swaps (4, 4, 4, 0), as on `flowR2bt`; closed (`flowG2`: 6; `flowL`: 200; the 9.72 um strip: 4,877 after nine passes on `flow5`) | 2e4ede3, 02a7d3e, 7807502, f44bc47 and f63f089 on `flowR2`'s route | `runs/flow_top_twelfth.rst` (`flowR2d`, `flowR2e`), `runs/flow_top_thirteenth.rst` (`flowR2b`, `flowR2bk`), `runs/flow_top_fourteenth.rst` (`flowR2bs`, `flowR2bs2`), `runs/flow_top_fifteenth.rst` (`flowR2bt`, `flowR2b3`) |
| top setup and hold, flow's timer on the extracted route after the ECOs (scan_en free, no setup check on it) | 0 ps or better | setup +18.9 ps, no endpoint missing; hold -15.7 ps at the flow's fast corner after the swaps (6 endpoints, TNS -34.3 ps; `flowR2bt` -33.9 ps; `flowR2bs2` -35.7 ps over 78, TNS -1,247 ps, all in the strip's rows at x = 120 to 160 um); 146 slew pins; open (`flowR2bk`: 337 slew pins; `flowR2` before the swaps: -26.8 ps, 15 endpoints, 563) | f63f089 on `flowR2`'s route | `runs/flow_top_fifteenth.rst` (`flowR2b3`, `flowR2bt`), `runs/flow_top_fourteenth.rst` (`flowR2bs2`) |
| top sign-off (clock, hold at FF, IR share 2.5%, DRC, LVS) | SIGNOFF PASS | whole run with `--record`, SIGNOFF OPEN with 26 groups passing: setup met (+17.6 ps at SS), hold -2.6 ps (SS, 1 endpoint), -3.7 ps (TT, 1) and -16.7 ps (FF, 5, 37.0 ps in all), 146 slew pins at SS (38 TT, 20 FF), no capacitance pin, IR 3.36% (VDD) and 3.85% (VSS) in sign-off's model; routing, LVS, the deck and clocks pass; every miss in `signoff/pending` (`flowR2bt`: the same hold, 182 slew pins; `flowR2bs2`: 85 hold endpoints at FF, -42.5 ps; `flowR2bk`: 77, 337 slew pins and 1 capacitance pin) | layout of `flowR2b3` (f63f089) | `runs/signoff_top.rst` |
| top static IR drop, own check standing in for sign-off's ir (tiles' straps cut at 5.4 um, each SRAM at 5 mW) | 2.5% a rail (3% shared with the tile's 0.5%) | VDD 1.75%, VSS 2.28% on `flowR2b3` (1.75% and 2.28% on `flowR2bt`, `flowR2bs2`, `flowR2bs` and `flowR2bk`) (sign-off's model: 3.36% and 3.85% at the tiles' nodes, a 'tool:' row) | 31b8d50 | `runs/signoff_top.rst` |
| flat timing of both levels (SS setup, FF hold, both modes) | 0 ps or better | routed top (`flowR2b3`): func setup -74.0 ps (7 endpoints), shift setup passes, hold -16.7 ps at FF (6 endpoints, 40.4 ps in all); worst tile skew 85.3 ps at TT, clock slew 38.8 ps (`flowR2bt`: -74.0 ps over 6, hold -16.7 ps over 6; `flowR2bs2`: -74.0 ps over 6, hold -42.5 ps over 85; `flowR2bk`: -71.1 ps over 45, hold -41.3 ps over 80; `flowR2`: -117.3 ps) | f63f089 on `flowR2`'s route | `runs/flow_top_fifteenth.rst`, `runs/flat_timing.rst` |

Open items:

* The tagged RTL's top: its detailed route (`flowW`) was stopped in its 14th pass, at 38
  violations; the 13th had run 66 minutes, mostly on one thread. The ECO stages on the routed
  database, the GDS, the hand-off views, the whole sign-off, flat timing and the own
  checks on the routed top have not run on this RTL. The rows of `signoff/pending` are
  keyed by the items that fail (`iqc_top:slack:hold/*`, `iqc_top:electrical:slew/*`) but
  still give `flowR2b3`'s figures, and the keys have not yet been through a sign-off run.
* The bench's `handshake` run fails on the RTL before the tag and passes on it, but its
  window reads cannot reach the case that the memory handshake's tag guards against: a
  read right behind a cut one is refused while the loaded flag is clear. Two mutants
  made by hand outside sign-off's draw pass every run (a window read that completes on
  either memory line, and a transfer busy on its own line only). A `HIST_PTR` read cut
  by a compute reset can return a mix of the pointer from before and after the reset
  (`doc/interface.rst`, Memory windows); no run reaches it (`runs/flow_top_sixteenth.rst`).

* Hold: 5 endpoints miss at FF, by 16.7 ps at worst and 37.0 ps in all (1 at TT,
  -3.7 ps; 1 at SS, -2.6 ps), down from 85 on `flowR2bs2`. The tiles' clock ECO and the
  swaps in place (`runs/flow_top_fifteenth.rst`) cleared the rest without adding a cell
  in the strip's crowded rows at x = 120 to 160 um. Four of the five are captured behind
  the register tree's branch `clknet_4_3__leaf_clk_regs`, whose long route makes its
  clock some 25 ps later than the strip's other branches, and no cell left on their
  paths could be swapped within the ECO's setup, slew and via guards. That branch can
  come earlier by only about 28 ps before a capture at 28.9 ps of setup slack misses.
* The swaps put the kit's RVT cells in the design (the accumulators' gated clock branch
  and about 200 cells on hold paths), which the plan's threshold-voltage mix did not
  foresee; the specification limits SLVT only (`doc/plan.rst`).
* Slew: 146 pins over the limit at SS (38 at TT, 20 at FF). Most are loads of long nets
  driven by small buffers and SDFHx1 flip-flops. Stronger drivers would clear most of
  them (a probe on `flowR2bk`'s extracted route left 31 of 337), but most of the nets
  cross the same rows: 30 drivers at a time route clean (`flowR2bs`, `flowR2bs2`,
  `flowR2b3`), 140 did not, and the drivers in the keep-out box are left as they are
  (`runs/flow_top_fourteenth.rst`, `runs/flow_top_fifteenth.rst`).
* IR drop: sign-off reads 3.36% (VDD) and 3.85% (VSS) at the tiles' nodes; its model
  takes each tile's current in at the middle of its straps and adds 5 mW to each SRAM's
  own power, where the specification gives each SRAM 5 mW in all. The row is a 'tool:'
  row, and the own check `make check-ir` stands in: VDD 1.75% and VSS 2.28% against
  2.5% (`runs/signoff_top.rst`).
* The top starts at 48.8%, not 54%: the 9.72 um strip (53.1%, 56.0% with the half-sum
  stage) did not route, a 5.4 um strip (57.5%) missed placed timing by 110 ps, and a
  7.56 um strip diverged in global placement (`runs/flow_top_strip756.rst`,
  `runs/flow_top_sixth.rst`).
* Flat timing of the whole hierarchy, which sees each tile's own clock arrival, fails
  on `flowR2b3`: func setup -74.0 ps (7 endpoints; 6 on `flowR2bs2` and `flowR2bt`) and hold
  -16.7 ps at FF (6 endpoints). The top's floorplan and chain checks, the scan shift and
  `make check-ir` pass; these own checks ran one by one on `flowR2b3`
  (`runs/flow_top_fifteenth.rst`), and the hand-off views of `flowR2b3` were written
  by the recipe of `make top-views` run by hand.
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
  the own checks did not run (`runs/flow_top_fourteenth.rst`). `flowR2b3` was made
  stage by stage from `flowR2`'s route, and is not what `make signoff` gives; the tiles'
  clock ECO and the swaps have not run inside `make top-route`.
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
and fails without it. On this machine CI took 22 minutes with eight cores on a clean
clone of commit bdfeb84, beside a detailed route of the top.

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
