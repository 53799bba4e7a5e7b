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

The sign-off layout is now run `flowG2` (`runs/flow_top_ninth.rst`): the loop core
region sized at 60% instead of 70%, the top's scan segments ordered again on the built
clock tree towards earlier clocks, and the clock nets that reach tiles' clock pins given
a twin driver for their other loads; these are the flow's defaults since. The strip's
fullest rows went from 96-97% to 82%, and the detailed route, capped at 15 passes, left
6 violations (`flowL`: 200). Its whole `signoff run` (with `--record`) gives SIGNOFF OPEN
with 22 groups passing (`runs/signoff_top.rst`): setup -51.3 ps at SS (12 endpoints),
hold -9.3 ps at SS and -28.6 ps at FF (236 endpoints), 583 slew pins and one capacitance
pin, port skew 47.4 ps against 45.45 ps at 26 TX registers, one clock pin at 171.8 ps of
slew, IR 3.36% and 3.85%, and the route's leftovers (6 router violations, 6 deck markers
in one rule, 3 LVS shorts), every one on the pending list.

<img src="runs/iqc_top_routed.png" width="640" alt="routed top: M6 and M7 of the top over the tiles">

The routed top of run `flowG2` (drawn by `make top-image`,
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
| SLVT share | at most 35% | tile 19.4% synthesized, top 6.8% after the tree | 2ac2a47 | `make check-floorplan` |
| scan chains (tile 2, top 8 through the tiles) | every flop on a chain | tile 964 + 965; top 2,375 or 2,376 a chain through the tiles, all 3,574 top flops | be05e20 with the defaults of f085c0b (tile 2ac2a47) | `runs/scan_shift.rst`, `runs/flow_top_ninth.rst` (chain check on `flowG2`; the floorplan check's chain item fails, see the open items) |
| scan shift simulation | every chain shifts at its length | tile routed: pass; top routed (`flowG2`): pass, 8 chains of 2,375 or 2,376 (4,816 shift cycles) | be05e20 with the defaults of f085c0b | `runs/scan_shift.rst`, `runs/flow_top_ninth.rst` |
| tile sign-off (timing in both modes at every corner, IR share 0.5%, DRC, LVS, gatesim) | SIGNOFF PASS | SIGNOFF PASS, 26 checks (record written again for loop latency 16); setup +10.3 ps, hold +7.1 ps, IR 0.30% | layout of 6926703, run at f275f9d | `runs/signoff_tile.rst` |
| top clock tree (SS, placement estimate) | 0 ps or better | setup -0.1 ps, hold +9.4 ps after the tree's repair (745 endpoints, 2,435 hold buffers; `flowL`'s tree: +78.3 ps, +9.0 ps, 2,394) | be05e20 with the defaults of f085c0b | `runs/flow_top_ninth.rst` (`flowG2`) |
| top global route | no overflow | 0 after 13 iterations, 681,570 um; setup -163.6 ps and hold -24.4 ps on the route, setup +23.4 ps after the size pass, short of its 80 ps margin (`flowL`: 17 iterations, 649,867 um, +80.0 ps) | be05e20 with the defaults of f085c0b | `runs/flow_top_ninth.rst` (`flowG2`) |
| top detailed route | no violations | 6 after 15 passes (capped), all at x = 141.8 to 142.0 um; open (`flowL`: 200; `flowY`: 173; the 9.72 um strip: 4,877 after nine passes on `flow5`) | be05e20 with the defaults of f085c0b | `runs/flow_top_ninth.rst` (`flowG2`) |
| top setup and hold, flow's final report (scan_en free, no setup check on it) | 0 ps or better | setup -51.3 ps, TNS -0.18 ns (12 endpoints); 297 hold, 583 slew and 1 capacitance misses; open (`flowL`: -38.1 ps, 40 endpoints, 176, 370, 0) | be05e20 with the defaults of f085c0b | `runs/flow_top_ninth.rst` (`flowG2`) |
| top sign-off (clock, hold at FF, IR share 2.5%, DRC, LVS) | SIGNOFF PASS | whole run with `--record`, SIGNOFF OPEN with 22 groups passing: setup -51.3 ps, hold -9.3 ps (SS) and -28.6 ps (FF), 583 slew pins and 1 capacitance pin, port skew 47.4 ps (45.45 allowed) at 26 registers, clock slew 171.8 ps at one pin, IR 3.36% (VDD) and 3.85% (VSS), 6 router violations, 6 deck markers, 3 LVS shorts; every miss in `signoff/pending` | layout of `flowG2` | `runs/signoff_top.rst` |
| flat timing of both levels (SS setup, FF hold, both modes) | 0 ps or better | routed top (`flowG2`): func setup -110.9 ps (63 endpoints), shift setup passes, hold -29.2 ps at FF (234); worst tile skew 92.1 ps at TT (`flowL`: -39.6 ps, -31.4 ps, 103.1 ps) | be05e20 with the defaults of f085c0b | `runs/flat_timing.rst` |

Open items:

* The top starts at 48.8% with the 11.88 um strip, not 54%. The 9.72 um strip (53.1%,
  56.0% with the half-sum stage) did not route, a 5.4 um strip (57.5%) missed placed
  timing by 110 ps, and a 7.56 um strip diverged in global placement
  (`runs/flow_top_strip756.rst`, `runs/flow_top_sixth.rst`).
* The detailed route stops at its cap of 15 passes (`DETAILED_ROUTE_END_ITERATION`,
  in the top's configuration): `flowG2` left 6 violations, all at x = 141.8 to 142.0 um
  near the loop core region's west edge; they cause the routing, deck (6 markers) and
  LVS (3 shorts) misses. `flowL`, with the region at 70% and its west end 96-97% full,
  left 200. Driver upsizing in the size pass filled those rows further and held the
  route up (`flowJ`: 9,528 violations after six passes), so it is off
  (`runs/flow_top_eighth.rst`, `runs/flow_top_ninth.rst`).
* Setup misses by 51.3 ps at SS (12 endpoints, `u_tap_acc.tap_coef` to the tiles' coefficient
  inputs), hold by 9.3 ps at SS and 28.6 ps at FF (236 endpoints at FF), 583 pins miss
  the slew limit at SS and one the capacitance limit. Flat timing, which sees each
  tile's own clock arrival, reads -110.9 ps of setup on the same kind of path: an SDFHx1
  coefficient register driving 38.6 fF at 496 ps of slew, into tile 3, whose clock
  comes 35 ps before the launch's (`runs/flat_timing.rst`). The global route's size pass
  reached +23.4 ps, short of its 80 ps margin. The 60% region lengthened the wire by
  4.9% on the global route; with the region alone, without the scan reorder and the
  net split, the size pass reached +65.0 ps but left 2,827 hold buffers and 319 slew
  and capacitance violators against 2,435 and 234 (`flowG5`, global route only,
  `runs/flow_top_ninth.rst`). Nothing repairs these after the global route: the flow's
  full repair with a second route (`flowZ`, on the 80% region) lengthened the route and
  missed setup by 450 ps, a second route of the sized database (`flowK`) left an
  overflow of 58, a hold margin of 40 ps in the tree's repair hit the resizer's buffer
  limit (`flowJh`), and a timing ECO after the route (`flow/scripts/top_route_eco.tcl`,
  off unless `IQC_ROUTE_ECO = 1`) made the detailed router take up the whole top again
  (`runs/flow_top_seventh.rst`, `runs/flow_top_eighth.rst`).
* Clocks: `u_settings.loop_on` stands in the loop core region, about 100 um from the
  leaf buffer of its gated clock in the west column, and its clock pin sees 171.8 ps of
  slew at TT (60 allowed). Port skew misses by 1.9 to 3.0 ps at 26 of the east TX
  column's registers (passed on `flowL`). Neither was traced further.
* The capture RAMs' clock chains start from the net just below the root and still
  arrive some 90 ps after their target (about 10 ps before their launch registers at
  SS); their input hold is left to the hold repair after the tree. In `flowG2`'s
  sign-off one SRAM pin misses hold at FF, the history RAM's `wd_in[234]` by 0.15 ps,
  and none of the capture RAMs' (the run's per-endpoint table,
  `timing/func/FF/sta.tsv`; on `flowL` four capture `addr_in` pins missed, worst
  -6.6 ps).
* IR drop is 3.36% (VDD) and 3.85% (VSS) against 2.5%, both at a tile's single solver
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
* The top's floorplan check fails its chain item on `flowG2`: chain 0 has eight
  buffers between its last flop and the `scan_out` port, and the check looks at most
  eight cells deep. The chain check and the scan shift pass on the same chains
  (`runs/flow_top_ninth.rst`).
* The scan shift simulation covers shift only, with no capture, and its must-fail run breaks
  a link in the tile, not inside a tile at the top.
* `make signoff` ran through once, on a clean clone of d29a5c1 (8 threads, 153
  minutes; `runs/flow_top_ninth.rst`): both levels to GDS, `make handoff`, the tile's
  SIGNOFF PASS, the top's SIGNOFF OPEN with `flowL`'s figures (its final netlist and
  DEF are identical to `flowL`'s), and the own checks, of which flat timing failed. It
  has not been run on the current defaults; `flowG2` was built by the ORFS stages run
  one by one with the same settings, and a fresh build was not compared with it.
* The top's hand-off views (LEF; Liberty at SS, TT and FF) in the build folder were
  written from `flowG2`'s routed top by the recipe of `make top-views` run by hand.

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
