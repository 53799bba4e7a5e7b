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

The sign-off layout is now run `flowL` (`runs/flow_top_eighth.rst`): the flow of commit
c2249d5, with the SRAM clock chains aimed at the registers that launch the SRAMs' inputs
and kept to the open rows, repeaters on the top two levels of the `scan_en` tree, and an
80 ps setup margin in the global route's size pass. Its detailed route, capped at 15
passes, left 200 violations, 196 of them in the strip at x = 140 to 160 um. Its whole
`signoff run` (with `--record`) gives SIGNOFF OPEN with 22 groups passing
(`runs/signoff_top.rst`): setup -38.1 ps at SS, hold -48.4 ps at SS and -31.6 ps at FF,
370 slew pins, no capacitance miss, one clock pin at 122.6 ps of slew, IR 3.36% and
3.84%, and the route's leftovers (200 router violations, 22 deck markers, 24 LVS
shorts), every one on the pending list. The history RAM's write data, most of `flowY`'s
hold misses, now passes hold (+25.9 ps at FF). The 13 `scan_en` repeater nets of
`flowL` were renamed by `flow/scripts/net_name_eco.tcl` after the route, since the tree
script had named them as their repeaters and the written netlist could not be read; the
script now names them right itself.

<img src="runs/iqc_top_routed.png" width="640" alt="routed top: M6 and M7 of the top over the tiles">

The routed top of run `flowL` (drawn by
`flow/scripts/tile_route_image.py` from its GDS): the top's wires on M6 (horizontal) and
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
| SLVT share | at most 35% | tile 19.4% synthesized, top 6.8% after the tree | 2ac2a47 | `make check-floorplan` |
| scan chains (tile 2, top 8 through the tiles) | every flop on a chain | tile 964 + 965; top 2,375 or 2,376 a chain through the tiles, all 3,574 top flops | c2249d5 (tile 2ac2a47) | `runs/scan_shift.rst`, `runs/signoff_top.rst` (chain and floorplan checks on `flowL`) |
| scan shift simulation | every chain shifts at its length | tile routed: pass; top routed (`flowL`): pass, 8 chains of 2,375 or 2,376 (4,816 shift cycles) | c2249d5 | `runs/scan_shift.rst`, `runs/signoff_top.rst` |
| tile sign-off (timing in both modes at every corner, IR share 0.5%, DRC, LVS, gatesim) | SIGNOFF PASS | SIGNOFF PASS, 26 checks (record written again for loop latency 16); setup +10.3 ps, hold +7.1 ps, IR 0.30% | layout of 6926703, run at f275f9d | `runs/signoff_tile.rst` |
| top clock tree (SS, placement estimate) | 0 ps or better | setup +78.3 ps, hold +9.0 ps after the tree's repair (2,394 hold buffers) | c1b4d47 | `runs/flow_top_eighth.rst` (`flowJ`, whose tree `flowL` uses) |
| top global route | no overflow | 0 after 17 iterations, 649,867 um; setup -55.3 ps and hold -33.5 ps on the route, setup +80.0 ps after the size pass with its 80 ps margin (the 9.72 um strip: 33 iterations, 781,387 um, -383.6 ps) | c2249d5 | `runs/flow_top_eighth.rst` (`flowL`), `runs/flow_top_sixth.rst` (`flowX`) |
| top detailed route | no violations | 200 after 15 passes (capped), 196 in the strip at x = 140 to 160 um; open (`flowY`: 173; the 9.72 um strip: 4,877 after nine passes on `flow5`) | c2249d5 | `runs/flow_top_eighth.rst` (`flowL`) |
| top setup and hold, flow's final report (scan_en free, no setup check on it) | 0 ps or better | setup -38.1 ps, TNS -0.77 ns (40 endpoints); 176 hold, 370 slew and no capacitance misses; open | c2249d5 | `runs/flow_top_eighth.rst` (`flowL`) |
| top sign-off (clock, hold at FF, IR share 2.5%, DRC, LVS) | SIGNOFF PASS | whole run with `--record`, SIGNOFF OPEN with 22 groups passing: setup -38.1 ps, hold -48.4 ps (SS) and -31.6 ps (FF), 370 slew pins, clock slew 122.6 ps at one pin, IR 3.36% (VDD) and 3.84% (VSS), 200 router violations, 22 deck markers, 24 LVS shorts; every miss in `signoff/pending` | layout of `flowL` (c2249d5 and the net-name ECO) | `runs/signoff_top.rst` |
| flat timing of both levels (SS setup, FF hold, both modes) | 0 ps or better | routed top (`flowL`): func setup -39.6 ps, shift setup passes, func hold -31.4 ps at FF; worst tile skew 103.1 ps at TT (`flowY`: -147.0 ps, -62.0 ps, 77.0 ps) | c2249d5 | `runs/flat_timing.rst` |

Open items:

* The top starts at 48.8% with the 11.88 um strip, not 54%. The 9.72 um strip (53.1%,
  56.0% with the half-sum stage) did not route, a 5.4 um strip (57.5%) missed placed
  timing by 110 ps, and a 7.56 um strip diverged in global placement
  (`runs/flow_top_strip756.rst`, `runs/flow_top_sixth.rst`).
* The detailed route stops at its cap of 15 passes (`DETAILED_ROUTE_END_ITERATION`,
  now in the top's configuration): `flowL` left 200 violations, 196 of them in the
  strip at x = 140 to 160 um, where cells fill 96% of the rows between x = 150 and
  160 um (`flowY`: 173 at the
  same place). They cause the routing, deck (22 markers) and LVS (24 shorts) misses.
  Driver upsizing in the size pass filled those rows to 98% and held the route up
  (`flowJ`: 9,528 violations after six passes), so it is off. Most hold buffers there
  serve scan-in hops from the tap accumulators (gated `acc_clk`, clocked about 35 ps
  before their neighbours on `clk_regs` at FF); buffers in front of the clock gates
  would not help, since the gated trees' mean arrival matches the register tree's
  (`runs/flow_top_eighth.rst`).
* Setup misses by 38.1 ps at SS (39 endpoints, from `u_settings.tap_load` into the tap
  accumulators), hold by 48.4 ps at SS and 31.6 ps at FF (156 endpoints at FF, scan-in
  pins of `u_settings` from the reduction), and 370 pins miss the slew limit at SS.
  Nothing repairs them after the global route: the flow's full repair with a second
  route (`flowZ`) lengthened the route and missed setup by 450 ps, a second route of
  the sized database (`flowK`) left an overflow of 58, a hold margin of 40 ps in the
  tree's repair hit the resizer's buffer limit (`flowJh`), and a timing ECO after the
  route (`flow/scripts/top_route_eco.tcl`, off unless `IQC_ROUTE_ECO = 1`) made the
  detailed router take up the whole top again (`runs/flow_top_seventh.rst`,
  `runs/flow_top_eighth.rst`).
* The capture RAMs' clock chains start from the net just below the root and still
  arrive some 90 ps after their target (about 10 ps before their launch registers at
  SS); their input hold is left to the hold repair after the tree. In `flowL`'s
  sign-off four of their `addr_in` pins miss hold at FF (worst -6.6 ps at
  `u_capture.u_ram_0.u_ram/addr_in[3]`), among the 156 endpoints; none of the history
  RAM's pins does (the run's per-endpoint table, `timing/func/FF/sta.tsv`).
* IR drop is 3.36% (VDD) and 3.84% (VSS) against 2.5%, both at a tile's single solver
  node, which on `flow5` dropped 10 to 14 mV more than the strip's cells beside it
  however wide the straps (`runs/flow_top_fifth.rst`); not read further.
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
* `make signoff` has not been run through from a clean checkout. Its sign-off part
  (`scripts/signoff_all.sh`) ran whole on `flowL`'s layout at d11646e; its build part
  ran as far as the top's global route on an earlier outline (commit 7a4834b), and the
  layouts since were built by the same ORFS stages run one by one. `make top-route`
  refused every route without overflow until c2249d5 (it looked for a report that the
  router writes only with overflow left), so no build since its gate was added had
  gone through it; `flowL`'s layout carries the net-name ECO, which the flow at
  d11646e no longer needs.
* The top's hand-off views (LEF; Liberty at SS, TT and FF) were written again from
  `flowL`'s routed top by the recipe of `make top-views` run by hand (its prerequisites
  were not made); `make handoff` has not been run.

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
