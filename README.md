# PIPIRIMA-IQC

PIPIRIMA-IQC is the IQ-imbalance and carrier-offset compensator of one receive chain of an
E-band backhaul modem. Every cycle of a 1.1 GHz clock it takes eight 8-bit I/Q samples,
derotates them with an NCO, filters them with a widely linear FIR whose taps adapt by
sign-error LMS, and hands eight 10-bit I/Q samples to the equalizer (8.8 GBd). It is built
in ASAP7 as a top level, `iqc_top`, with eight copies of a hardened lane tile, `iqc_tile`,
and three SRAMs.

<img src="runs/iqc_top_placed.png" width="640" alt="placed top: two rows of four lane tiles, the central strip, the SRAMs in the west column">

The placed top (from `make images`): the eight lane tiles in two rows, the
strip between them, and the west column with the two capture RAMs and the history RAM.

## Status

The specification, the bit-exact model, the RTL, the testbench and the constraints are in
place. The RTL is frozen at commit 255881f (`doc/plan.rst`, Floorplan and outline budget).
The lane tile is stitched, clock-treed, routed and streamed to GDS, and its whole `signoff
run` gives SIGNOFF PASS (`runs/signoff_tile.rst`). The top is stitched (eight chains through
the tiles), clock-treed, routed and streamed to GDS (run `flow_top_route_second`, commit
f708781), and two whole `signoff run`s of that layout, the second with `--record`, give
SIGNOFF FAIL: setup -316 ps at SS, hold -62 ps at FF, slew, port skew and clock slew, IR
drop, one spacing miss and 8 rail shorts, and 3,625 V6 spacing misses in the grid
(`runs/signoff_top.rst`); 23 groups pass, among them LVS, equivalence, gate-level
simulation, crossings and mutants. Every miss has a row in `signoff/pending`.

Since then (commit fc5b87e and later, `runs/flow_top_third.rst`, `runs/flow_top_fourth.rst`)
the floorplan cuts the strip's edge rows along the tiles, the SRAM grid's halo is 0.1 um
and the grid's M5 to M8 stacks have a 78 nm cut pitch. That floorplan (run `flow5`) is
routed to GDS with its detailed route cut at nine passes, since it was converging too
slowly to end (4,877 violations left by sign-off's count, all but 15 in the strip), and its whole `signoff run`
(commit 96372af, with `--record`) gives SIGNOFF FAIL with 22 groups passing: the rail
shorts and the grid's V6 misses are gone and the IR drop fell to 6.4% (VSS) and 5.3%
(VDD), but setup misses by 392 ps, hold by 97 ps, and the route's leftovers fail LVS,
routing and the deck. The cause of the timing miss is measured: the strip's long nets
route 1.5 to 1.6 times their HPWL, the worst 2 to 4 times, because the strip and M6 beside
it lack horizontal tracks (`scripts/probes/route_detour.py`). A clean checkout's `make
tile-routed-views top-grt` reproduced the tile's views and the top's global route exactly.

Since the RTL freeze one RTL change has been made, with the routed top's timing as
its reason (commit 5ff46df, `runs/flow_top_fifth.rst`): a half-sum stage between the
pair and the final reductions, which takes one of the loop's three spare cycles (loop
latency 16 of 18). The top's lock, design, bench, coverage and mutants groups pass
with it. On the global route of the current settings (commit 2e93fba, run `flowM`)
the reduction's paths no longer set the timing (the step registers to the
accumulators fail by 83 ps, against 392 ps), but the route is 9% longer, ends with an
overflow of 33, and misses setup by 405 ps on long nets driven from x1 scan
flip-flops. Its detailed route converged more slowly than `flow5`'s and was stopped,
so `flow5`'s whole sign-off stays the latest. The strip is 95 to 99% full in the loop
core after the tree, against the plan's 65%, which is what both the detailed router
and the timing meet. The grid's M8 and M9 straps are now 1.6 um at 5.4 um; the deck
finds no judged marker in them (`flowMg`, the global route taken to GDS), and on the
sized placement after one detailed-route pass (`flowS`) the static drop is 3.59% (VDD)
and 3.84% (VSS), against 5.30% and 6.36%, still over 2.5% and now peaking on the tiles. Since commit 84507ae the global
route has a second pass that sizes cells for setup on the route's parasitics with
the scan flip-flops free to grow (the flow had kept them at x1 from synthesis): on
`flowM`'s route it takes the worst setup from -395.7 ps to -0.05 ps (run `flowS`),
leaving slew and hold misses for a later repair. The detailed route of that sized
database left 39,717 violations after its first pass, against 30,576 without the
sizing (83,346 with an incremental global route around the pass), so the pass is not
yet shown to survive the detailed route.

<img src="runs/iqc_top_routed.png" width="640" alt="routed top: M6 and M7 of the top over the tiles">

The routed top of the new floorplan (`make top-image`, run `flow5`, detailed route cut at
nine passes): the top's wires on M6 (horizontal) and M7 (vertical) over the tiles, densest
over the western tiles where the strip's nets detour, and the strip.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| sustained throughput (`bench_symbols_per_cycle`) | at least 8 | 8 | 6926703 | `runs/signoff_tile.rst` |
| loop latency (`bench_loop_latency_cycles`) | at most 18 | 16 since the half-sum stage (15 before) | 5ff46df (6926703) | top bench group, `runs/flow_top_fifth.rst` (`runs/signoff_tile.rst`) |
| coverage, lines and branches | 90% | tile 100% and 100%, top 99.6% and 98.1% | 77eb1b7 | `runs/function.rst` |
| mutants caught, all and control | 85% and 70% | tile 93.3% and 95%, top 100% and 100% | 77eb1b7 | `runs/function.rst` |
| tile size (logic cells, `TAPS = 3`) | estimate 27,000 | 28,140 | 02236a5 | `runs/flow_first_synthesis.rst` |
| top's own size (logic cells) | estimate 18,000 | 19,843 | 255881f | `runs/flow_first_synthesis.rst` |
| tile starting utilization | 60% | 60.1% | 08d2db7 | `runs/flow_tile_placed.rst` |
| top starting utilization (own cells over placeable rows) | 54% | 53.1% with the strip's edge rows cut (51.5% before), missed | fc5b87e | `runs/flow_top_third.rst`, `runs/flow_top_outline.rst` |
| outline | about 2:1 | 2.00 (360.288 x 180.36 um) | 6b2132b | `runs/flow_top_outline.rst` |
| channels between tiles | at most 12 um, routing only | 3.24 um, no rows | 1c8330e | `make check-floorplan` |
| SLVT share | at most 35% | tile 19.4% synthesized, top 6.8% after the tree | 2ac2a47 | `make check-floorplan` |
| scan chains (tile 2, top 8 through the tiles) | every flop on a chain | tile 964 + 965; top 2,332 or 2,333 a chain, all 3,230 top flops | 2ac2a47 | `runs/scan_shift.rst`, `runs/flow_top_cts.rst` |
| scan shift simulation | every chain shifts at its length | tile routed: pass; top routed: pass, 8 chains of 2,332 or 2,333 (4,730 shift cycles) | f708781 | `runs/scan_shift.rst` |
| tile sign-off (timing in both modes at every corner, IR share 0.5%, DRC, LVS, gatesim) | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +10.3 ps, hold +7.1 ps, IR 0.30% | 6926703 | `runs/signoff_tile.rst` |
| top clock tree (SS, placement estimate) | 0 ps or better | setup +2.1 ps, hold +17.5 ps, mean arrival 448 ps | 795c0dc | `runs/flow_top_cts.rst` |
| top global route | no overflow | 0 after 17 iterations with the clock nets routed as plain nets (f708781); with the router knowing the clock nets, on the new floorplan, 12 after 30 iterations and 0 within 50 (setup -287 ps, hold -88 ps on the route), repeated exactly from a clean checkout | f708781, 19f55b8, 7a4834b | `runs/flow_top_route.rst`, `runs/flow_top_third.rst` (`flow5_keep`), `runs/flow_top_fourth.rst` (`release_stage1`) |
| top global route of the current RTL and settings | no overflow, 0 ps or better | overflow 33 after 50 iterations, 824,512 um (757,296 before), setup -405.3 ps, hold -50.9 ps; of the reduction's paths only the half sums' phase error into the gains (-89.2 ps) and the step registers into the accumulators (-83.1 ps) fail; open | 2e93fba | `runs/flow_top_fifth.rst` (`flowM`) |
| top global route with the size pass (func, scan_en at 0, route's parasitics) | 0 ps or better | setup -0.05 ps, TNS -0.05 ps, hold -51.9 ps; 863 slew and capacitance misses; overflow 33 as above; open | 92a67d6 (pass on `flowM`'s route) | `runs/flow_top_fifth.rst` (`flowS`) |
| top detailed route | no violations | first floorplan: 1 (M2 spacing at tile 2's west edge); new floorplan: 4,940 after nine passes, cut there (still falling 5 to 13% a pass), 4,926 of them in the strip; open | f708781; 19f55b8 settings | `runs/flow_top_route.rst`, `runs/flow_top_fourth.rst` (`flow5_drt_capped`) |
| top setup and hold, flow's final report (scan_en free) | 0 ps or better | new floorplan: setup -392.2 ps, TNS -77.7 ns; hold -96.0 ps; 1,144 slew and 7 capacitance misses (first floorplan: -316.0 ps, hold -61.6 ps); open | 19f55b8 settings (f708781) | `runs/flow_top_fourth.rst` (`runs/flow_top_route.rst`) |
| top sign-off (clock, hold at FF, IR share 2.5%, DRC, LVS) | SIGNOFF PASS | whole run on the new floorplan, SIGNOFF FAIL, 22 groups pass: setup -392 ps, hold -97 ps, 1,144 slew misses, port skew 46.9 ps, clock slew 185 ps, IR 6.4% (VSS) and 5.3% (VDD), 4,877 router violations, 594 deck markers and 163 LVS shorts from the unfinished route; no rail short, no V6 miss in the grid; every miss in `signoff/pending` | layout of `flow5`, run at 96372af | `runs/signoff_top.rst` |
| flat timing of both levels (SS setup, FF hold, both modes) | 0 ps or better | routed top: func setup -316.0 ps, hold -62.2 ps in both modes, shift setup passes; tiles clocked -39 to +91 ps from the top's mean at TT | f708781 | `runs/flat_timing.rst` |

Open items:

* The top starts at 53.1% with the strip's edge rows cut (51.5% before), not 54%. The
  strip height comes in steps of 2.16 um. A 5.4 um strip (57.5%) missed placed timing by
  110 ps, and on a 7.56 um strip (59.7%) global placement diverged, so the 9.72 um strip
  stays (`runs/flow_top_strip756.rst`).
* The new floorplan's detailed route does not converge in the session's time: 25,197 to
  4,940 violations in nine passes, almost all in the strip at x = 120 to 160 um (the loop
  core region's west part), so its GDS was made from a route cut at nine passes. This goes
  against the rule of finishing the detailed route, and is why routing, drc and lvs fail on
  it. Wider adjustments on M2 to M5 (0.15) made the route converge about 40% faster but
  cost 213 ps of setup at global route (`flowF`, not kept).
* Timing misses by 392 ps at SS (hold -97 ps) on that layout. Cause, measured on both
  routed tops: the strip's horizontal tracks, its own and M6 beside it, are too few for
  its buses; the router sends long nets over the tiles, 1.5 to 1.6 times their HPWL and
  the worst 2 to 4 times, and the estimate before routing sees none of it. Signals on M8
  cut the route by 17% and gained 142 ps at global route, but the specification keeps M8
  for power (`flow7`, not kept). A taller strip with routing channels diverged in global
  placement in five forms (`flowD`, GPL-0305). A repair on the route's parasitics undid
  itself at legalization (the strip has no room for 2,400 hold buffers, off:
  `IQC_GRT_REPAIR`). The register stage between the reduction levels is now in
  (commit 5ff46df) and took the reduction's paths off the worst list at global route.
  Still to try: find the placer's divergence on a taller strip, and make room in the
  strip for a repair of the long nets' drivers after the global route.
* The strip is 86% full from x = 10 to 300 um and 95 to 99% in the loop core after the
  tree (the plan expected 65%), with the east end almost empty
  (`scripts/probes/strip_density.tcl`, `runs/flow_top_fifth.rst`). A loop core region
  at 60% spread the core in global placement, but the tree's repair filled it again
  and the global route was far more congested (`flowN`).
* The current settings have no routed top: the detailed route of `flowM` fell only to
  22,999 violations in three passes and was stopped. Their global route missed setup
  by 405 ps, set by the coefficient broadcast, the loop switch and the gain settings,
  each an x1 scan flip-flop driving a long net; the size pass (commit 84507ae) meets
  setup on that route's parasitics, but 863 slew and capacitance misses and hold
  (-51.9 ps) are left, and only a detailed route can show the timing holds.
* With the grid's wider straps (commit 2e93fba) the static drop is 3.84% (VSS, at tile
  4) and 3.59% (VDD, at tile 0) on a layout whose detailed route ran one pass
  (`flowS`, power and ir groups), against 2.5%. A what-if on `flow5`'s routed top
  (`scripts/probes/widen_straps.tcl`, by hand) showed the tiles' solver nodes dropping
  10 to 14 mV more than the strip's cells beside them however wide the straps, and
  the deck allows little more strap width.
* IR drop on the new floorplan is 6.4% (VSS, at the west capture RAM) and 5.3% (VDD, in
  tile 4) against 2.5%; these peaks are not read further yet.
* A post-route ECO stage was tried and not kept: the incremental router, started on a
  database that was read in, stopped the repair on GRT-0703 (`runs/flow_top_third.rst`).
* The final reduction's adders sit at the strip's west end, not at its centre, and
  still do with the half-sum stage (x = 100 to 120 um in `flowM`), so 252 of its nets
  cross x = 140 um to the accumulators. Holding the settings copies in the loop core
  region to free them cost 91 ps of setup, and holding the step registers there spread
  the accumulators (`flowA`, `runs/flow_top_fifth.rst`).
* SRAM figures rest on the fakeram typical views and are estimates.
* The scan flip-flops are mapped in synthesis, not swapped by an odb script as planned,
  because the odb swap dropped the SDC exceptions' register lists
  (`runs/flow_top_exceptions.rst`).
* The scan shift simulation covers shift only, with no capture, and its must-fail run breaks
  a link in the tile, not inside a tile at the top.
* On the routed top of f708781 the tiles are clocked -39 to +91 ps from the top's mean
  (flat timing's clock report), with the clock nets routed as plain nets.
* `make signoff` has not been run through. A clean checkout ran its first part (`make
  tile-routed-views top-grt`, 91 minutes on 4 threads) and reproduced the tile's views and
  the top's global route exactly; the detailed route would repeat `flow5`'s.
* The top's views (LEF; Liberty at SS, TT and FF, one session a corner) were written from
  the routed top of f708781, and build/handoff was filled by the copy steps of `make
  handoff` run by hand: the target itself would have gone back through the stages, since
  ORFS judges them by file dates. These views rest on a top that misses timing.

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
report across levels, and the four-state reset simulation, each with a run that must fail.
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
