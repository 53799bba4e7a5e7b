# PIPIRIMA-IQC

PIPIRIMA-IQC is the IQ-imbalance and carrier-offset compensator of one receive chain of an
E-band backhaul modem. Every cycle of a 1.1 GHz clock it takes eight 8-bit I/Q samples,
derotates them with an NCO, filters them with a widely linear FIR whose taps adapt by
sign-error LMS, and hands eight 10-bit I/Q samples to the equalizer (8.8 GBd). It is built
in ASAP7 as a top level, `iqc_top`, with eight copies of a hardened lane tile, `iqc_tile`,
and three SRAMs.

<img src="runs/iqc_top_routed.png" width="640" alt="routed top: two rows of four lane tiles, the strip between them, the SRAMs in the west column">

The routed top of run `flowXe` (drawn by `make top-image` from its GDS): the top's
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
checkout at commit 00e339a, with the recorded figures.

The top is built on an 11.88 um strip on a die of 362.988 by 182.52 um and starts at
48.8%, so the 54% of the plan is not met (`doc/plan.rst`, Top outline). Its layout on
the tagged RTL is run `flowXe` (`runs/flow_top_seventeenth.rst`): `make` from synthesis
through the detailed route with the loop core region at 55% (commit aeb3675), then one
round of the route's violations' ECO and the threshold-voltage ECO on the routed
database, fill and GDS. Its whole `signoff run` with `--record` gives SIGNOFF FAIL
(`runs/signoff_top.rst`): setup, the clocks, the deck's other rules and 22 groups
pass; the route keeps one short to VDD (so routing, LVS and the deck fail), one
capacitance pin is over its limit, hold misses at FF and TT, 161 pins miss the slew
limit at SS, and one shift-mode output misses hold by 0.2 ps. Its levels check failed
and its power and drop counted the tiles at 0 W, since `make handoff` had written the
tile's GDS anew before the run; those three checks run again on the tile GDS that the
tile's run judged give levels PASS and sign-off's drop of 3.36% and 3.85%. Every miss
of the whole run but the levels check stands in `signoff/pending` with its figure. A
run of electrical, slack, routing and LVS with those rows reads OPEN on each; the
deck's row has not been through a run. The design is not signed
off. The ECO stages that took the layout before the tag to 5 hold endpoints and 146
slew pins (split nets, stronger drivers, delay cells, the tiles' clock chain and slower
cells swapped in place; `flowR2b3` at commit f63f089, `runs/flow_top_fifteenth.rst`)
stay in `make top-route` but did not run on this layout, for lack of time.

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
| SLVT share | at most 35% | tile 19.4% synthesized, top 7.1% of the routed top's 26,394 cells (6.4% after placement) | aeb3675 (tile 2ac2a47) | floorplan check on `flowXe` (`runs/flow_top_seventeenth.rst`), `make check-floorplan` |
| scan chains (tile 2, top 8 through the tiles) | every flop on a chain | tile 964 + 965; top 2,377 a chain through the tiles, all 3,584 top flops | 00e339a (tile 2ac2a47) | `runs/scan_shift.rst`, chain and floorplan checks on `flowX` and `flowXe` (`runs/flow_top_seventeenth.rst`) |
| scan shift simulation | every chain shifts at its length | tile routed: pass; top routed (`flowX` and `flowXe`): pass, 8 chains of 2,377 (4,818 shift cycles) | 00e339a, aeb3675 | `runs/scan_shift.rst`, `runs/flow_top_seventeenth.rst` |
| tile sign-off (timing in both modes at every corner, IR share 0.5%, DRC, LVS, gatesim) | SIGNOFF PASS | SIGNOFF PASS, 26 checks (record written again for loop latency 16); setup +10.3 ps, hold +7.1 ps, IR 0.30% | layout of 6926703, run at f275f9d | `runs/signoff_tile.rst` |
| top clock tree (SS, placement estimate) | 0 ps or better | setup +11.5 ps, hold +9.3 ps after the tree's repair (1,898 hold buffers; `flowW` at 60%: +49.7 ps, +10.1 ps, 2,461) | aeb3675 | `runs/flow_top_seventeenth.rst` (`flowX`) |
| top global route | no overflow | 0, 675,427 um; setup -134.5 ps and hold -7.3 ps on the route, setup +36.5 ps after the size pass, short of its 80 ps margin (`flowW`: 677,281 um, +80.2 ps, hold -26.9 ps) | aeb3675 | `runs/flow_top_seventeenth.rst` (`flowX`) |
| top detailed route | no violations | 1 left, missed: 3 after the router's 15 passes (`flowX`; `flowW` at 60%: 38 after 13), then 1 after a round of the violations' ECO (`flowXe`); the second round, which moves cells, did not converge (18, 1, 26) and was stopped. All stand at x = 136.5 um over a tile's densest pins. (Before the tag: 0 after the ECOs on `flowR2`'s route, `runs/flow_top_twelfth.rst` to `runs/flow_top_fifteenth.rst`.) | aeb3675 | `runs/flow_top_seventeenth.rst` |
| top setup and hold, flow's timer on the extracted route after the ECOs (scan_en free, no setup check on it) | 0 ps or better | setup +4.9 ps after the threshold-voltage ECO (83 cells to SLVT; -24.8 ps over 8 endpoints before it, `flowX`); hold -11.3 ps at the flow's fast corner (34 endpoints, TNS -191.8 ps); 161 slew pins and 1 capacitance pin; open | aeb3675 | `runs/flow_top_seventeenth.rst` (`flowXe`) |
| top sign-off (clock, hold at FF, IR share 2.5%, DRC, LVS) | SIGNOFF PASS | whole run with `--record`, SIGNOFF FAIL: setup met at every corner (+4.9 ps at SS), hold -15.0 ps (FF, 41 endpoints, 241.6 ps in all) and -2.4 ps (TT, 3), output hold in shift -0.2 ps (1), 161 slew pins at SS (22 TT, 7 FF), 1 capacitance pin (51.7 fF against 46.08), one router violation left (`grd_terms[842]` shorted to VDD on M4), so routing, LVS and the deck (M4.AUX.3, 2 markers there) fail; the whole run's power, ir and levels read the tiles at 0 W, because `make handoff` had rewritten the tile's GDS before it, and a run of those three checks on the tile GDS that the tile's run judged gives levels PASS and 201.49 mW; IR 3.36% (VDD) and 3.85% (VSS) in sign-off's model, a 'tool:' row; the clocks pass (`flowX`, the route's own database: setup -24.8 ps, output setup -29.9 ps, 211 slew pins, 3 router violations) | layout of `flowXe` (aeb3675) | `runs/signoff_top.rst` |
| top static IR drop, own check standing in for sign-off's ir (tiles' straps cut at 5.4 um, each SRAM at 5 mW) | 2.5% a rail (3% shared with the tile's 0.5%) | VDD 1.66%, VSS 2.25% on `flowXe` (`flowR2b3`: 1.75% and 2.28%); `make check-ir-fails` fails as it must (sign-off's model: 3.36% and 3.85% at the tiles' nodes, a 'tool:' row) | aeb3675 | `runs/flow_top_seventeenth.rst` |
| flat timing of both levels (SS setup, FF hold, both modes) | 0 ps or better | routed top (`flowXe`): setup passes in both modes (func +4.9 ps at SS), hold -15.7 ps at FF (43 endpoints in func, 44 in shift, 237.0 ps in all); worst skew between the top's registers and a tile's 110.1 ps at SS, clock slew 56.9 ps at TT (`flowX`: func setup -24.8 ps over 12 endpoints; `flowR2b3`: -74.0 ps over 7, hold -16.7 ps over 6) | aeb3675 | `runs/flow_top_seventeenth.rst`, `runs/flat_timing.rst` |

Open items:

* The route of `flowXe` keeps one short of `grd_terms[842]` to VDD on M4 (x = 136.52 um,
  y = 88.28 um), over the densest pins of `u_tile_6`'s edge at the loop core region's
  west end; routing, LVS and the deck fail on it. The violations' ECO's second round,
  which moves cells, did not converge there. One capacitance pin
  (`u_reduce.pair_terms[75]`, 51.7 fF against 46.08) and one shift-mode output hold
  endpoint (`scan_out[7]`, -0.2 ps) fail too; each has its row in `signoff/pending`.
* The bench's `handshake` run fails on the RTL before the tag and passes on it, but its
  window reads cannot reach the case that the memory handshake's tag guards against: a
  compute reset keeps a set memory acknowledge, so no read is answered twice, and a
  read right behind is refused while the loaded flag is clear. Two mutants made by hand
  outside sign-off's draw pass every run (a window read that completes on either memory
  line, and a transfer busy on its own line only).

* Hold: 41 endpoints miss at FF, by 15.0 ps at worst and 241.6 ps in all (3 at TT,
  -2.4 ps), worst from `u_tile_1/grd_adapt` to `u_reduce.pair_adapt[1]`. The delay
  cells, the tiles' clock chain and the swaps in place, which took the layout before the
  tag from 85 endpoints to 5 (`runs/flow_top_fifteenth.rst`), did not run on `flowXe`.
* The swaps in place put the kit's RVT cells in the layout before the tag, which the
  plan's threshold-voltage mix did not foresee; `flowXe` has none from them.
* Slew: 161 pins over the limit at SS (22 at TT, 7 at FF) after the threshold-voltage
  ECO's 70 drivers. The slew ECO's steps of about 30 stronger drivers each, which took
  the layout before the tag from 337 pins to 146, did not run on `flowXe`; 140 drivers
  at once did not route in the strip's crowded rows (`runs/flow_top_fourteenth.rst`).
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
  on `flowXe`: hold -15.7 ps at FF (43 endpoints in func, 44 in shift), while setup passes in both modes (func +4.9 ps at SS). The top's floorplan and chain checks, the scan shift, `make check-ir` and the hand-off SDC checks (`make handoff`) pass on
  `flowXe`; these own checks and the hand-off views ran one by one, not through
  `make signoff` (`runs/flow_top_seventeenth.rst`).
* `make handoff` runs the tile's `finish` stage again, which writes the tile's GDS anew
  with new time stamps. The tile's sign-off run then no longer matches that GDS, and a
  top run made after it counts the tiles at 0 W: on `flowXe` the whole run's power, ir
  and levels read so (48.8 mW), and a run of those three checks alone, on the tile GDS
  that the tile's run judged, gives 201.49 mW, the drop above and levels PASS
  (`runs/signoff_top.rst`). Run the top's sign-off before `make handoff`, or the tile's
  again after it, as `make signoff` does.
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
  the own checks did not run (`runs/flow_top_fourteenth.rst`). `flowXe` was made by
  `make` through the detailed route and its first ECO round, then by the
  threshold-voltage ECO's passes and `make top-final` run by hand; `make signoff` with
  its defaults would run the second ECO round, which did not converge on this route,
  and the cell ECOs. The tiles' clock ECO and the swaps have not run inside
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
