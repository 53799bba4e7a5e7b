# PIPIRIMA-IQC

PIPIRIMA-IQC is the IQ-imbalance and carrier-offset compensator of one receive chain of an
E-band backhaul modem. Every cycle of a 1.1 GHz clock it takes eight 8-bit I/Q samples,
derotates them with an NCO, filters them with a widely linear FIR whose taps adapt by
sign-error LMS, and hands eight 10-bit I/Q samples to the equalizer (8.8 GBd). It is built
in ASAP7 as a top level, `iqc_top`, with eight copies of a hardened lane tile, `iqc_tile`,
and three SRAMs.

<img src="runs/iqc_top_placed.png" width="640" alt="placed top: two rows of four lane tiles, the central strip, the SRAMs in the west column">

The placed top of run `flowY` (drawn by the steps of `make images`): the eight lane
tiles in two rows, the strip between them, and the west column with the two capture
RAMs and the history RAM.

## Status

The specification, the bit-exact model, the RTL, the testbench and the constraints are in
place. The RTL is frozen at commit 255881f, with one change since, the half-sum stage of
the reduction (commit 5ff46df, loop latency 16 of 18), made for the routed top's timing
(`doc/plan.rst`, Floorplan and outline budget). The lane tile is stitched, clock-treed,
routed and streamed to GDS, and its whole `signoff run` gives SIGNOFF PASS; it was run
again with `--record` once the half-sum stage had moved the loop latency that its bench
measures through the top from 15 to 16 (`runs/signoff_tile.rst`).

The top now has an 11.88 um strip on a die of 362.988 by 182.52 um (commit f275f9d,
`runs/flow_top_sixth.rst`). The 9.72 um strip could not be routed: its detailed route
never converged (4,877 violations after nine passes on `flow5`, 29,008 after three on
`flowX`) and its global route missed setup by some 390 ps, because the strip lacked
horizontal tracks. Every taller strip had failed in global placement; the cause was
the placer's bin grid, which turns to half-height bins once the core is under 2:1, so
the die was widened with the strip. Two flow faults were also found and fixed: the
flow timed `scan_en` against the 1.1 GHz clock, so every repair before routing stalled
on it (commit d367cc1), and the scan flip-flops could not be sized (commit 84507ae and
d367cc1). The top starts at 48.8% with the taller strip, and 54% is not met.

The first routed top of the new outline (run `flowY`, detailed route capped at 15
passes, 173 violations left, all in the strip at the loop core's west end) was
streamed to GDS, and its whole `signoff run` (with `--record`) gave SIGNOFF OPEN with
22 groups passing and every miss on the pending list of the time
(`runs/signoff_top.rst`): setup -81.6 ps and hold -61.6 ps (FF), 980 slew pins, one
clock pin at 99 ps of slew, IR drop 3.36% (VDD) and 3.84% (VSS), and the route's
leftovers in routing (173), the deck (18 markers) and LVS (21 shorts). Port skew, the
grid, equivalence, gate-level simulation, crossings, mutants and the bench passed. On `flow5` (the 9.72 um strip) the same run had
read setup -392 ps, hold -97 ps, 4,877 router violations, 594 deck markers and 163 LVS
shorts.

Since then (`runs/flow_top_seventh.rst`) the top's `scan_en` tree is built by location
in four levels, so the floorplan check passes again, and the loop core region is sized
at 70%. A timing ECO on the routed top was tried twice and is off: read back from the
routed database, the changed nets were not routed incrementally, and inside the
detailed route's session the router's next pass rose from 830 to 48,923 violations.

Run `flowL` (`runs/flow_top_eighth.rst`, the flow of commit c2249d5) was the sign-off
layout until this record: its detailed route left 200 violations in the strip at x =
140 to 160 um, and its whole `signoff run` gave SIGNOFF OPEN with 22 groups passing
(setup -38.1 ps, hold -48.4 ps at SS and -31.6 ps at FF, 370 slew pins, 22 deck markers,
24 LVS shorts). `make signoff` on a clean clone of d29a5c1 rebuilt both levels to GDS
and ran every check (`runs/flow_top_ninth.rst`): its top's final netlist and DEF are
identical to `flowL`'s, and its tile signs off.

Run `flowG2` (`runs/flow_top_ninth.rst`) was the sign-off layout until this record: the
loop core region sized at 60% instead of 70%, the top's scan segments ordered again on
the built clock tree towards earlier clocks, and the clock nets that reach tiles' clock
pins given a twin driver for their other loads, the flow's defaults since. Its detailed
route left 6 violations and its whole `signoff run` gave SIGNOFF OPEN with 22 groups
passing (setup -51.3 ps, hold -28.6 ps at FF, 583 slew pins, port skew and one clock
pin's slew missed, 6 deck markers, 3 LVS shorts).

Run `flowR2` (`runs/flow_top_tenth.rst`) was the sign-off layout until `runs/flow_top_twelfth.rst`: `flowG2`'s
synthesis and floorplan, placed and routed again with the scan chains' ends drawn
towards their `scan_out` ports and register clock pins far from their tree's buffer
fed by chains of their own (commits 3b7f51e, 3347b23, 3999fdf), and the shift mode's
reset constraints made those of func mode (commit 1a539e2). Its detailed route, capped
at 15 passes, left 5 violations. Its whole `signoff run` (with `--record`) gives SIGNOFF
OPEN with 24 groups passing (`runs/signoff_top.rst`); the clocks group and the deck now
pass. Open: setup -26.8 ps at SS (13 endpoints) and eq_data output setup -31.4 ps, hold
-40.0 ps at FF (281 endpoints), 568 slew pins and one capacitance pin (92.3 fF against
92.16), IR 3.36% and 3.85%, and the route's leftovers (5 router violations, 1 LVS
short), every one on the pending list. The top's floorplan check passes again, since
every scan chain now ends at most four buffers from its `scan_out` buffer.

An ECO on the detailed route is now a stage of its own (`flow/scripts/top_route_eco.tcl`,
`make top-route IQC_ROUTE_ECO=1`), off by default. The ECO tried before failed because
the route's extraction, run in the router's own session, leaves the wires in a form the
router reads as shorts (867,727 violations at 30% of a pass); with the extraction in a
session of its own, the repair met setup and hold on `flowR1`'s extracted route, but the
route after it converged far more slowly than the first (5,477 violations after nine
passes, against 266), so no layout here went through it.

`make signoff` on a clean clone of 2d15cfb (`runs/flow_top_eleventh.rst`) rebuilt both
levels to GDS and ran every check: the tile's final netlist and DEF are those of the
tile build under the sign-off layout and it signs off; the top's placement is `flowR1`'s
and its global route gives the same figures, but its detailed route, on a tree that
differs from `flowR1`'s only in the names of ten clock nets, left
35 violations rather than 5, and its whole run gives SIGNOFF FAIL, since three deck
markers come from those leftovers (setup -28.7 ps, hold -36.2 ps at FF, 552 slew pins,
8 LVS shorts). `flowR2` stayed the sign-off layout.

The fast corner's hold misses were traced to the register tree (`runs/flow_top_eleventh.rst`):
the route makes some branches 40 to 70 ps later than the tree's placement estimate,
since the H-tree's level-4 buffers sit up to 91 um from their loads and their nets
detour over the tiles (up to 2.5 times their half-perimeter). A smaller ECO on
`flowR2`'s route (440 cells, 287 of them `HB4xp67` delay cells) met setup and hold on
the estimate, but its route again ran three to five times behind the first one and was
stopped. The tree's hold repair with the kit's `HB4xp67` delay cells allowed
(`IQC_HOLD_CELLS`, off by default) fixes the same hold with 929 cells instead of 2,348
`BUFx2` on `flowR2`'s placement (`flowC4`).

Run `flowR2e` (`runs/flow_top_twelfth.rst`) took `flowR2`'s
detailed route through two ECOs on the routed database that are now stages of
`make top-route` and leave every other net's wires as routed. The first takes the
wires of the nets that the router's last violations name and routes them again, in a
second round also moving the cells on those nets that stand beside a violation
(`flow/scripts/top_drc_eco.tcl`); on `flowR2`'s route its first round took the 5
violations to 2 and its second to 0. The second swaps LVT cells for their SLVT
variants, which have the same pins and wires, on the paths with less than 15 ps of
setup slack and at the drivers of nets over the slew limit (`flow/scripts/top_vt_eco.tcl`):
98 cells for setup and 201 drivers, SLVT share 8.1%. Its whole `signoff run` (with
`--record`, `runs/signoff_top.rst`) gives SIGNOFF OPEN with 26 groups passing: routing,
LVS, the deck and every setup item pass, and their pending rows are gone. Open: hold
-40.0 ps at FF (281 endpoints), -21.9 ps at TT and -0.1 ps at SS (1), 430 slew pins
and one capacitance pin, and IR 3.36% and 3.85%. The swaps cannot add delay, so the
FF hold misses, which come from the register tree, stay. `make signoff` has not been
run with the new stages, so the sign-off layout is not yet what it gives.

Run `flowR2b` (`runs/flow_top_thirteenth.rst`) took `flowR2e`'s
routed database through a third ECO stage of `make top-route`, which splits each net
over the slew limit with 24 loads or more into groups of at most 16 behind buffers
(`flow/scripts/top_split_eco.tcl`; 3 nets, 11 buffers, 14 nets routed again, then one
round of the violations' ECO to 0). Its whole `signoff run` with `--record` gives
SIGNOFF OPEN with 26 groups passing, as `flowR2e`, with 333 slew pins at SS, 65 at TT
and 34 at FF (430, 159 and 130 before); hold, setup and IR are unchanged. The pins left
stand on about 210 nets of 2 to 6 pins, mostly driven by SDFHx1 flip-flops. A repair of
every slew net on the route (703 nets, `flowR2u`) gave the detailed router more than it
cleared (`runs/flow_top_thirteenth.rst`).

The sign-off layout is now run `flowR2bk`: `flowR2b`'s routed database through a fourth
stage, one delay cell before each endpoint short of hold (`flow/scripts/top_hold_eco.tcl`,
`IQC_HOLD_ECO = 1`), left out in the strip's rows at x = 120 to 160 um, y = 80 to 100 um,
where cells added by the global route's hold repair (`flowT`) or by this ECO without
that box (`flowR2k`) left 73 and 218 router violations. With the box, 315 cells and 630
nets routed clean in 10 passes. Its whole `signoff run` with `--record` gives SIGNOFF OPEN
with 26 groups passing: hold misses at FF fell from 281 endpoints to 77 (3.0 to 1.1 ns in
all), all of them in the box, at TT from 84 to 31; the worst is -41.3 ps at FF on the
same endpoint; 337 slew pins at SS; setup +8.2 ps; routing, LVS and the deck pass.

<img src="runs/iqc_top_routed.png" width="640" alt="routed top: M6 and M7 of the top over the tiles">

The routed top of run `flowR2bk` (drawn by `make top-image`,
`flow/scripts/tile_route_image.py`, from its GDS): the top's wires on M6 (horizontal) and
M7 (vertical) over the tiles, and the strip.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| sustained throughput (`bench_symbols_per_cycle`) | at least 8 | 8 | 6926703 | `runs/signoff_tile.rst` |
| loop latency (`bench_loop_latency_cycles`) | at most 18 | 16 since the half-sum stage (15 before) | 5ff46df (6926703) | top bench group, `runs/flow_top_fifth.rst` (`runs/signoff_tile.rst`) |
| coverage, lines and branches | 90% | tile 100% and 100%, top 99.6% and 98.1% | 77eb1b7 | `runs/function.rst` |
| mutants caught, all and control | 85% and 70% | tile 93.3% and 95%, top 100% and 100% | 77eb1b7 | `runs/function.rst` |
| tile size (logic cells, `TAPS = 3`) | estimate 27,000 | 28,140 | 02236a5 | `runs/flow_first_synthesis.rst` |
| top's own size (logic cells) | estimate 18,000 | 19,843 | 255881f | `runs/flow_first_synthesis.rst` |
| tile starting utilization | 60% | 60.1% | 08d2db7 | `runs/flow_tile_placed.rst` |
| top starting utilization (own cells over placeable rows) | 54% | 48.8% with the 11.88 um strip, missed (the 9.72 um strip started at 53.1%, 56.0% with the half-sum stage, and did not route) | f275f9d | `runs/flow_top_sixth.rst`, `doc/plan.rst` (Top outline) |
| outline | about 2:1 | 1.99 (362.988 x 182.52 um; core 2.001) | f275f9d | `runs/flow_top_sixth.rst`, `make check-floorplan` on `flowY` |
| channels between tiles | at most 12 um, routing only | 3.24 um, no rows | 1c8330e | `make check-floorplan` |
| SLVT share | at most 35% | tile 19.4% synthesized, top 8.0% of the routed top's 27,338 cells (6.8% after the tree) | 7807502 (tile 2ac2a47) | floorplan check on `flowR2bk` (`runs/flow_top_thirteenth.rst`), `make check-floorplan` |
| scan chains (tile 2, top 8 through the tiles) | every flop on a chain | tile 964 + 965; top 2,375 or 2,376 a chain through the tiles, all 3,574 top flops, each chain ending at most four buffers from its `scan_out` buffer | 3999fdf (tile 2ac2a47) | `runs/scan_shift.rst`, `runs/flow_top_tenth.rst` (chain and floorplan checks on `flowR2`; both pass again on `flowR2e`, `flowR2b` and `flowR2bk`, `runs/flow_top_twelfth.rst`, `runs/flow_top_thirteenth.rst`) |
| scan shift simulation | every chain shifts at its length | tile routed: pass; top routed (`flowR2bk`, as on `flowR2`, `flowR2e` and `flowR2b`): pass, 8 chains of 2,375 or 2,376 (4,816 shift cycles) | 3999fdf, 7807502 | `runs/scan_shift.rst`, `runs/flow_top_tenth.rst`, `runs/flow_top_thirteenth.rst` |
| tile sign-off (timing in both modes at every corner, IR share 0.5%, DRC, LVS, gatesim) | SIGNOFF PASS | SIGNOFF PASS, 26 checks (record written again for loop latency 16); setup +10.3 ps, hold +7.1 ps, IR 0.30% | layout of 6926703, run at f275f9d | `runs/signoff_tile.rst` |
| top clock tree (SS, placement estimate) | 0 ps or better | setup +2.2 ps, hold +9.1 ps after the tree's repair (2,348 hold buffers; 4 register clock pins fed by chains of their own; `flowG2`: -0.1 ps, +9.4 ps, 2,435) | 3999fdf | `runs/flow_top_tenth.rst` (`flowR1`) |
| top global route | no overflow | 0, 680,578 um; setup -176.1 ps and hold -23.7 ps on the route, setup +31.9 ps after the size pass, short of its 80 ps margin (`flowG2`: 681,570 um, +23.4 ps) | 3999fdf | `runs/flow_top_tenth.rst` (`flowR1`) |
| top detailed route | no violations | 0 after the violations' ECO (`flowR2`'s route: 5 after 15 passes, capped; first round 2, second round 0), 0 again after the split nets' route and one round (`flowR2b`) and after the hold cells' route (`flowR2bk`, 10 passes); closed (`flowG2`: 6; `flowL`: 200; the 9.72 um strip: 4,877 after nine passes on `flow5`) | 2e4ede3, 02a7d3e and 7807502 on `flowR2`'s route | `runs/flow_top_twelfth.rst` (`flowR2d`, `flowR2e`), `runs/flow_top_thirteenth.rst` (`flowR2b`, `flowR2bk`) |
| top setup and hold, flow's timer on the extracted route after the ECOs (scan_en free, no setup check on it) | 0 ps or better | setup +8.2 ps, no endpoint missing; hold -34.5 ps at the flow's fast corner (TNS -1,046 ps; `flowR2b` -33.3 ps, -2,672 ps); 337 slew pins; open (`flowR2e`: 430 slew pins; `flowR2` before the swaps: -26.8 ps, 15 endpoints, 563) | 7807502 on `flowR2`'s route | `runs/flow_top_thirteenth.rst` (`flowR2bk`) |
| top sign-off (clock, hold at FF, IR share 2.5%, DRC, LVS) | SIGNOFF PASS | whole run with `--record`, SIGNOFF OPEN with 26 groups passing: setup met (+8.2 ps at SS), hold -1.5 ps (SS, 1 endpoint), -23.2 ps (TT, 31) and -41.3 ps (FF, 77, all in the box the hold ECO leaves out), 337 slew pins at SS (66 TT, 35 FF) and 1 capacitance pin, IR 3.36% (VDD) and 3.85% (VSS); routing, LVS, the deck and clocks pass; every miss in `signoff/pending` (`flowR2b`: 281 hold endpoints at FF, 333 slew pins; `flowR2e`: 430) | layout of `flowR2bk` (7807502) | `runs/signoff_top.rst` |
| flat timing of both levels (SS setup, FF hold, both modes) | 0 ps or better | routed top (`flowR2bk`): func setup -71.1 ps (45 endpoints), shift setup passes, hold -41.3 ps at FF (80 endpoints; `flowR2b` 269); worst tile skew 92.7 ps at TT, clock slew 38.5 ps (`flowR2b`: -71.4 ps; `flowR2e`: -72.0 ps; `flowR2`: -117.3 ps) | 7807502 on `flowR2`'s route | `runs/flow_top_thirteenth.rst`, `runs/flat_timing.rst` |

Open items:

* The top starts at 48.8% with the 11.88 um strip, not 54%. The 9.72 um strip (53.1%,
  56.0% with the half-sum stage) did not route, a 5.4 um strip (57.5%) missed placed
  timing by 110 ps, and a 7.56 um strip diverged in global placement
  (`runs/flow_top_strip756.rst`, `runs/flow_top_sixth.rst`).
* The detailed route stops at its cap of 15 passes (`DETAILED_ROUTE_END_ITERATION`,
  in the top's configuration), and what it leaves goes to the violations' ECO: on
  `flowR2`'s route 5 violations beside the VSS straps' via stacks became 0 in two
  rounds (`runs/flow_top_twelfth.rst`). Every route of this placement ends in that
  spot, at x = 130 to 150 um near the loop core region's west edge: `make signoff` at
  2d15cfb left 35 violations (31 there) and `flowC4` 52 (50 there); whether the ECO
  clears 35 as it cleared 5 has not been run. A partial placement blockage there
  (60% or 80%) made global placement diverge (`runs/flow_top_eleventh.rst`).
* Hold misses by 41.3 ps at FF (77 endpoints, worst from tile 6's `grd_adapt` output),
  23.2 ps at TT (31) and 1.5 ps at SS (1 endpoint); 337 pins miss the slew limit at SS
  (66 at TT, 35 at FF) and one the capacitance limit (`flowR2bk`). Setup is met since
  the swaps (+8.2 ps at SS; `flowR2`: -26.8 ps and the eq_data outputs -31.4 ps). Flat
  timing, which sees each tile's own clock arrival, reads -71.1 ps of setup (45
  endpoints; `flowR2` -117.3 ps) and -41.3 ps of hold at FF (80 endpoints). All 77 FF
  hold endpoints stand in the strip's rows at x = 120 to 160 um, y = 80 to 100 um, which
  the hold ECO leaves out: cells added there left 218 router violations after 10 passes
  (`flowR2k`), and the global route's hold repair (`IQC_GRT_HOLD_MARGIN`, off; `flowT`,
  610 cells) left 129, then 73 after a round of the violations' ECO, whose later rounds
  stopped on DRT-1231. Those rows (73 to 82% full, beside the VSS via stacks of the M5
  straps at x = 136.38, 141.78 and 147.18 um, where every route of this placement ends)
  need room, which takes a new placement. The misses come from the register tree: the
  route makes some of its branches 40 to 70 ps later than the placement estimate that
  the tree's hold repair sees, since the H-tree's level-4 buffers sit up to 91 um from
  their loads (`runs/flow_top_eleventh.rst`); one level-4 net,
  `clknet_4_3__leaf_clk_regs`, has 167 um of wire for a 58 um span and gives its leaf
  buffer a 189 ps input slew at FF. Of the slew pins, the split ECO took the nets of 24
  loads or more; the 337 left stand on about 210 nets of 2 to 6 pins, mostly driven by
  SDFHx1 flip-flops, which stay LVT, and need a buffer or a larger flip-flop each; a
  repair of every slew net on the route (`flowR2u`, 703 nets across the strip) had 1,876
  router violations after 8 passes and was stopped, where the hold ECO's 630 local nets
  outside the box routed clean, so a local buffer at each driver is the next trial.
  Earlier: the flow's full repair with a second route (`flowZ`) missed setup by 450 ps,
  a second route of the sized database (`flowK`) left an overflow of 58, and a hold
  margin of 40 ps in the tree's repair hit the resizer's buffer limit (`flowJh`).
* The capture RAMs' clock chains start from the net just below the root and still
  arrive some 90 ps after their target (about 10 ps before their launch registers at
  SS); their input hold is left to the hold repair after the tree. In `flowG2`'s
  sign-off (not read again on `flowR2`, `flowR2e`, `flowR2b` or `flowR2bk`) one SRAM pin misses hold at FF, the history RAM's `wd_in[234]` by 0.15 ps,
  and none of the capture RAMs' (the run's per-endpoint table,
  `timing/func/FF/sta.tsv`; on `flowL` four capture `addr_in` pins missed, worst
  -6.6 ps).
* IR drop: sign-off reads 3.36% (VDD) and 3.85% (VSS) against 2.5%, both at a tile's
  solver node, and the row is a 'tool:' row of `signoff/pending`. Sign-off's solver
  takes each tile's 19.09 mW in at the middle of each of the tile's 14 M5 straps, one
  row across the tile, and adds the limits' 5 mW to each SRAM's own 3.09 mW, where the
  specification gives each SRAM 5 mW in all. The own check `scripts/check_ir.tcl`
  (`make check-ir`, a step of `make signoff`) stands in: the same solver on the same
  layout, power and bump points, which reads sign-off's figures with the abstract as it
  is and the SRAM power added, but with the tiles' straps cut into 5.4 um pieces and
  each SRAM at 5 mW. On `flowR2bk` it reads VDD 1.75% and VSS 2.28% (PASS), the worst at
  the strip's west end (`clkbuf_leaf_70_clk_regs`), and 1.25% at most at the tiles'
  nodes with the tile's own 2.11 mV added; fed by three bumps it fails
  (`make check-ir-fails`). With the SRAM power added it read VSS 2.71% there, which is
  what the earlier record took for a miss of the grid (`runs/signoff_top.rst`).
* The flow takes `scan_en`'s setup out of every repair (commit d367cc1), since both
  modes hold it constant, and its delay is timed by no mode. The flow builds its tree
  of four levels by location before the resizer, with repeaters on the top two levels
  (`flow/scripts/top_scan_enable_tree.tcl`): five to eight buffers from the port to
  each scan flip-flop, and no slew miss on the tree on the global route
  (`runs/flow_top_eighth.rst`).
* The final reduction's adders sit at the strip's west end, not at its centre (`flowA`,
  `runs/flow_top_fifth.rst`).
* SRAM figures rest on the fakeram typical views and are estimates.
* The scan flip-flops are mapped in synthesis, not swapped by an odb script as planned,
  because the odb swap dropped the SDC exceptions' register lists
  (`runs/flow_top_exceptions.rst`).
* The scan shift simulation covers shift only, with no capture, and its must-fail run breaks
  a link in the tile, not inside a tile at the top.
* `make signoff` ran on a clean clone of 2d15cfb (6 threads, 165 minutes beside other
  runs; `runs/flow_top_eleventh.rst`): both levels to GDS, `make handoff`, the tile's
  SIGNOFF PASS, the top's SIGNOFF FAIL (its route left 35 violations and three deck
  markers), and the own checks, of which flat timing failed. Its top is not `flowR2`:
  the ten clock chain nets that `flowR2` had renamed after its route
  (`flow/scripts/net_name_eco.tcl`) carry their new names from the tree on, and the
  route, from the same placement and global route, ended elsewhere. It ran before the
  ECOs on the routed database were stages of the flow, and has not been run with them,
  so the sign-off layout `flowR2bk` (`flowR2`'s route through those stages, run stage by
  stage) is not what `make signoff` gives on the defaults of this commit.
* The top's hand-off views (LEF; Liberty at SS, TT and FF) in the build folder were
  written from `flowR2bk`'s routed top by the recipe of `make top-views` run by hand.
* Own checks on `flowR2bk`: the top's floorplan and chain checks, the scan shift and flat
  timing were run one by one (`runs/flow_top_thirteenth.rst`); all pass but flat timing.
  `scripts/signoff_all.sh` ran as a whole inside `make signoff` at 2d15cfb, on that
  run's own layouts (`runs/flow_top_eleventh.rst`): every step passed but the top's
  sign-off and flat timing.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`) and OpenSTA, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and KLayout. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's
flow through global placement with its gate on unconstrained endpoints, unmatched SDC
names, macro legality and supply connections, the floorplan check and its run on a broken
layout, `signoff run --early` on the placed tile and the synthesized top, the model's own
tests and the four-state reset simulation. On this machine it takes 10 to 16 minutes with
eight cores.

`make signoff`, outside CI, builds both levels from the checkout to GDS and their hand-off
views (`make handoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of each level,
the top's LEF and Liberty being its abstract), then runs the whole `signoff run` of each level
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
