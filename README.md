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

This is the trial netlist of the whole design at full size. The specification, the
bit-exact model, the RTL, the testbench and the constraints are in place, and both levels
are synthesized and placed at 1.1 GHz. The lane tile also goes through scan stitching,
clock tree, routing and GDS, and its whole `signoff run` gives SIGNOFF PASS at commit
0ce313c (`runs/signoff_tile.rst`). The top is not signed off: it has no clock tree,
routing, GDS or whole `signoff run` yet. The RTL is not frozen, so the outline is still a
budget.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| sustained throughput (`bench_symbols_per_cycle`) | at least 8 | 8 | 77eb1b7 | `runs/function.rst` |
| loop latency (`bench_loop_latency_cycles`) | at most 18 | 15 | 77eb1b7 | `runs/function.rst` |
| coverage, lines and branches | 90% | tile 100% and 100%, top 99.6% and 98.1% | 77eb1b7 | `runs/function.rst` |
| mutants caught, all and control | 85% and 70% | tile 93.3% and 95%, top 100% and 100% | 77eb1b7 | `runs/function.rst` |
| tile size (logic cells, `TAPS = 3`) | estimate 27,000 | 28,140 | 02236a5 | `runs/flow_first_synthesis.rst` |
| top's own size (logic cells) | estimate 18,000 | 19,843 | 255881f | `runs/flow_first_synthesis.rst` |
| tile placed setup slack at SS | about -45 ps or better | +5.9 ps | 08d2db7 | `runs/flow_tile_placed.rst` |
| top placed setup slack at SS | about -45 ps or better | +29.2 ps, TNS 0 | 6b2132b | `runs/flow_top_outline.rst` |
| tile routed setup at SS, hold at FF (sign-off) | 0 ps or better | +10.3 ps, +7.1 ps; no router violations, no overflow | 382d7b1 | `runs/flow_tile_routed.rst`, `runs/signoff_tile.rst` |
| tile starting utilization | 60% | 60.1% | 08d2db7 | `runs/flow_tile_placed.rst` |
| top starting utilization (own cells over placeable rows) | 54% | 51.5%, open | 6b2132b | `runs/flow_top_outline.rst` |
| outline | about 2:1 | 2.00 (360.288 x 180.36 um) | 6b2132b | `runs/flow_top_outline.rst` |
| channels between tiles | at most 12 um, routing only | 3.24 um, no rows | 6b2132b | `make check-floorplan` |
| SLVT share | at most 35% | tile 19.4% synthesized, top 7.3% placed | 6b2132b | `make check-floorplan` |
| tile sign-off (timing in both modes at every corner, IR share 0.5%, DRC, LVS, gatesim) | SIGNOFF PASS | SIGNOFF PASS; IR 0.30% | 0ce313c | `runs/signoff_tile.rst` |
| top sign-off (clock, hold at FF, IR share 2.5%, DRC, LVS) | SIGNOFF PASS | not run | | |

Open items that this trial leaves, besides the stages not run:

* The top starts at 51.5%, not 54%. The strip height comes in steps of 2.16 um, and the
  9.72 um strip that closes timing gives 51.5% once the pin channels and the east margin
  hold only what they must (`runs/flow_top_outline.rst`). The outline is derived again at
  RTL freeze.
* The final reduction's adders sit at the strip's west end, not at its centre, though
  timing closes.
* The top's scan chains are not stitched, so its `scan_out` ports are still tied low.
* SRAM figures rest on the fakeram typical views and are estimates.
* The scan flip-flops are mapped in synthesis, not swapped by an odb script as planned,
  because the odb swap dropped the SDC exceptions' register lists
  (`runs/flow_top_exceptions.rst`).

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
tests and the four-state reset simulation. On this machine it takes about 16 minutes with
three cores. `make tile-place`, `make top-place`, `make report-tile`, `make report-top`
and `make images` build and show the placed levels; the Makefile lists the tile's later
stages.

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
