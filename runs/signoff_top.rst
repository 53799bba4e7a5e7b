Top sign-off: timing and layout groups on the routed top
========================================================

The routed top of run ``flow_top_route_second`` (commit f708781; GDS, 6_final.odb and
SPEF of the flow) was judged by two partial runs of the project's sign-off command,
each with its own output folder::

   signoff run signoff/iqc_top.toml --only timing --out build/signoff/iqc_top_timing -j 6
   signoff run signoff/iqc_top.toml --only layout --out build/signoff/iqc_top_layout -j 6

Both end SIGNOFF FAIL. The function, logic, decks and project groups (lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, drc,
lvs, rebuilt, levels, goals, faults, record) were not run on the routed top, so this is
not a whole run. Each miss below stands in ``signoff/pending``.

Timing group (report excerpt)::

   PASS  parasitics   3 of 3 items passed, 86 s
   FAIL  electrical   1 of 13 items passed, 86 s
           fail slew/func/SS: 751 pins over; worst place6770/A 0.7255 ns (at most 0.32), clone_1_u_history.u_clock_gate.u_icg/ENA 0.7012 ns (at most 0.32)
           fail capacitance/func/SS: 3 pins over; worst place6866/Y 96.7 fF (at most 92.16), _20090_/Y 25.57 fF (at most 23.04)
   FAIL  slack        25 of 36 items passed, 86 s
           fail setup/func/SS: -0.31598 ns (at least 0), u_reduce.gen_sum[1].part[42]$_DFF_P_/QN to u_reduce.steps[31]$_DFF_P_/D; 474 of 9004 endpoints miss, by 45.87 ns in all
           fail output_setup/func/SS: -0.17824 ns (at least 0), u_feeder.eq_data[151]$_DFFE_PP_/QN to eq_data[151]; 6 of 332 endpoints miss, by 0.4085 ns in all
           fail hold/func/SS: -0.032355 ns (at least 0), u_ring.valid_delay[0]$_SDFF_PN0_/QN to u_settings.freq_init[19]$_SDFF_PN0_/SI; 62 of 9002 endpoints miss, by 0.6754 ns in all
           fail setup/func/TT: -0.003581 ns (at least 0), u_reduce.gen_sum[1].part[43]$_DFF_P_/QN to u_reduce.steps[31]$_DFF_P_/D; 1 of 9004 endpoints miss, by 0.003581 ns in all
           fail hold/func/FF: -0.062245 ns (at least 0), u_reduce.gen_sum[7].part[16]$_DFF_P_/QN to u_settings.kp[2]$_SDFF_PN0_/SI; 453 of 9002 endpoints miss, by 9.157 ns in all
           fail output_hold/shift/FF: -0.017906 ns (at least 0), u_apb_regs.hist_interval[15]$_SDFFE_PN0P_/QN to scan_out[7]; 1 of 332 endpoints miss, by 0.01791 ns in all
   PASS  corners      11 of 11 items passed, 86 s
   FAIL  clocks       11 of 16 items passed, 202 s
           fail port_skew/func/SS/clk: 0.051415 ns (at most 0.04545), u_reduce.gen_sum[11].part[23]$_DFF_P_/CLK at 0.5703, mean 0.5188; 2 of 552 port registers over
           fail slew/func/TT: 81.349 ps (at most 60), u_settings.kp[2]$_SDFF_PN0_/CLK; 4 of 3231 pins over
   PASS  constrained  19 of 19 items passed, 202 s
   PASS  exceptions   3 of 3 items passed, 202 s
   PASS  sdc          21 of 21 items passed, 202 s
   figures: period_ns=0.909 setup_slack_ns=-0.31598 hold_slack_ns=-0.062245 timed_endpoints=18672 exceptions=18 excepted_endpoints=1056 max_delays_ns=0.909

The TT and FF lines of electrical, and the shift-mode lines of both checks, are left out of
this excerpt; signoff/pending gives their worst figures.

Layout group (report excerpt)::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  macros       15 of 15 items passed, 62 s
   PASS  power        4 of 4 items passed, 118 s
   FAIL  ir           0 of 2 items passed, 150 s
           fail drop/VDD: 7.3759 % (at most 2.5), 51.6 mV at hold8548 (1.323, 94.77)
           fail drop/VSS: 37.175 % (at most 2.5), 260 mV at delaybuf_17_clk (197.208, 95.04)
   FAIL  routing      4 of 6 items passed, 202 s
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_tile_2 and net7496 at 200.873 128.475 um
           fail shorts: 8 shorts: VSS to the obstruction of u_tile_0 on M2 at 81.324 95.044 um, ... and 3 more
   figures: die_area_um2=64982 core_area_um2=63818 cell_area_um2=3427.9 wire_length_um=6.5885e+05 power_mw=200.92

Reading of the misses, as far as it went in this session:

* Setup. The worst paths run from the gradient sums (``u_reduce.gen_sum``) to the loop's
  step registers, at the strip's west end. At TT they miss by 3.6 ps, at SS by 316 ps.
  On the global route the same path carried about twice the placement estimate's
  capacitance, and its launch clock arrived 66 ps later (``runs/flow_top_route.rst``).
  No timing repair ran after the clock tree.
* Hold. The misses are on scan-in pins of the settings registers at the strip's west
  end, the same neighbourhood; the tree's hold repair ran on placement estimates only.
* Slew and capacitance. 751 pins at SS, mostly long nets of the strip; repair_design did
  not run after global routing.
* IR. The VSS peak sits on the strip's north edge, on the row edge that the tiles of the
  north row abut. Read from 6_final.odb by ``scripts/probes/strip_rails.tcl`` (not part
  of the flow): the top's VSS rails on M1 and M2 at the strip's two edges (y 85.32 and 95.04 um)
  run the die's whole width, along the tiles' edges. The one at 95.04 um has 13 vias to
  the grid, at x = 1.1, 20.7, 120.1, 276.7 and 357.7 um, against 34 at 85.32 um; none
  lies over the 156 um between 120.1 and 276.7 um, where the VSS peak is (197.2 um). The same rails touch each tile's M2
  obstruction (the 8 shorts of the routing check), since the macro rows' halo is 0 in y.
  Not yet changed: a row of halo at the tiles' strip edges, and grid vias that reach the
  edge rails, are the floorplan changes that these findings point to.
* Routing. One M2 spacing miss at tile 2's west edge, the detailed router's last one.

The tile's whole run (``runs/signoff_tile.rst``) is unchanged by this.

Whole run on the same routed top
--------------------------------

The whole command then ran on the same database (commit 3466c00, layout of f708781),
without ``--record``, in 42 minutes on four cores::

   signoff run signoff/iqc_top.toml -j 4 --out build/signoff/iqc_top_whole1

Report excerpt (the notes, and the fail lines already quoted above, left out)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  crossings    8 of 8 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 200 s
   OPEN  electrical   1 of 13 items passed, 201 s
   OPEN  slack        25 of 36 items passed, 203 s
   PASS  corners      11 of 11 items passed, 212 s
   OPEN  clocks       11 of 16 items passed, 350 s
   PASS  constrained  19 of 19 items passed, 350 s
   PASS  exceptions   3 of 3 items passed, 350 s
   PASS  sdc          21 of 21 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 356 s
   PASS  macros       15 of 15 items passed, 370 s
   OPEN  routing      4 of 6 items passed, 398 s
   PASS  coverage     3 of 3 items passed, 411 s
   PASS  power        4 of 4 items passed, 472 s
   PASS  rtl          6 of 6 items passed, 569 s
   OPEN  ir           0 of 2 items passed, 576 s
   PASS  bench        14 of 14 items passed, 578 s
   PASS  gatesim      20 of 20 items passed, 639 s
   PASS  mutants      2 of 2 items passed, 1812 s
   FAIL  drc          3 of 4 items passed, 2542 s
           fail rule/V6.S.1-2-3: 3625 of 'Min. spacing between V6 : 45nm' at (158.17, 85.63) in iqc_top, (163.57, 90.81) in iqc_top, (163.54, 90.78) in iqc_top and 3622 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iqc_top: run once with --record, and commit it
   SIGNOFF FAIL iqc_top (not signed off): 23 passed; failed: drc, record; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The OPEN groups are the misses listed in ``signoff/pending`` from the partial runs. Two
misses are new:

* drc: 3,625 V6 cut spacing misses, all in the grid's M5 to M8 via stacks (the first
  lies on an M5 strap at x = 158.17 um under an M8 strap at y = 85.38 to 86.18 um). The
  grid's arrays took the technology LEF's 34 nm cut spacing; the deck wants 45 nm.
  A trial of the grid alone on the placed database (``pdngen`` in a scratch session,
  the closest cuts of each via layer measured) gave 34 nm on V5 and V6 with the
  committed script and 46 nm on V5, V6 and V7 with ``-cut_pitch {0.078 0.078}`` on both
  M5 to M8 connections; that change is in ``flow/scripts/top_pdn.tcl`` for the next run.
* record: the run was made without ``--record``, so the run table had no row for the top.

Whole run with ``--record``
---------------------------

At commit 6789bff, on the same routed top (layout of f708781), in 18 minutes on ten
cores::

   signoff run signoff/iqc_top.toml -j 10 --record   (output in build/signoff/iqc_top)

Every figure equals the first whole run's (setup -0.31598 ns, hold -0.062245 ns,
power 200.92 mW, 3,625 V6 misses). The pending rows now make those groups OPEN, the
drc group stays FAIL (its row was added after this run), and the record check wrote
the top's 15 figures to ``runs/signoff.csv``::

   OPEN  electrical   1 of 13 items passed, 81 s
   OPEN  slack        25 of 36 items passed, 82 s
   OPEN  clocks       11 of 16 items passed, 209 s
   OPEN  routing      4 of 6 items passed, 287 s
   OPEN  ir           0 of 2 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 452 s
   FAIL  drc          3 of 4 items passed, 1060 s
           fail rule/V6.S.1-2-3: 3625 of 'Min. spacing between V6 : 45nm' at (158.17, 85.63) in iqc_top, (163.57, 90.81) in iqc_top, (163.54, 90.78) in iqc_top and 3622 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL iqc_top (not signed off): 23 passed; failed: drc; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The other 23 groups pass as in the first whole run. The floorplan changes for the
IR, rail and V6 misses (``runs/flow_top_third.rst``) are committed but not yet
routed, so no whole run has judged them.

Whole run on the new floorplan (run ``flow5``)
----------------------------------------------

At commit 96372af, on the routed top of the new floorplan (``build/flow5``: edge rows
cut, SRAM grid halo 0.1 um, 78 nm cut pitch on the grid's M5 to M8 stacks; detailed
route cut at nine passes with its violations left, ``runs/flow_top_fourth.rst``), in
16 minutes on twelve cores, with ``build/flow/iqc_top`` pointing at that build::

   signoff run signoff/iqc_top.toml -j 12 --record --out build/signoff/iqc_top_flow5

Report excerpt (notes and most detail lines left out; signoff/pending gives the worst
figures of each miss)::

   OPEN  electrical   1 of 13 items passed, 97 s
           fail slew/func/SS: 1144 pins over; worst place6880/A 1.207 ns (at most 0.32)
           fail capacitance/func/SS: 7 pins over; worst _32407_/Y 51.72 fF (at most 46.08)
   OPEN  slack        22 of 36 items passed, 97 s
           fail setup/func/SS: -0.39219 ns (at least 0), u_reduce.steps[219]$_SDFF_PP0_/QN to u_tap_acc.gen_acc[9].acc[9]$_SDFF_PP0_/D; 508 of 9004 endpoints miss, by 66.45 ns in all
           fail hold/func/FF: -0.097082 ns (at least 0), u_nco.phs_lane[10]$_DFF_P_/QN to u_tap_acc.gen_acc[0].acc[5]$_SDFF_PP0_/SI; 497 of 9002 endpoints miss, by 10.29 ns in all
   PASS  power        4 of 4 items passed, 193 s
   OPEN  clocks       13 of 16 items passed, 222 s
           fail port_skew/func/SS/clk: 0.046866 ns (at most 0.04545), u_feeder.eq_data[128]$_DFFE_PP_/CLK at 0.557, mean 0.5101; 8 of 554 port registers over
           fail slew/func/TT: 185 ps (at most 60), u_tap_acc.tap_coef[124]$_DFF_P_/CLK; 8 of 3231 pins over
   OPEN  routing      4 of 39 items passed, 257 s
   OPEN  ir           0 of 2 items passed, 263 s
           fail drop/VDD: 5.2996 % (at most 2.5), 37.1 mV at u_tile_4 (318.216, 43.2)
           fail drop/VSS: 6.3607 % (at most 2.5), 44.5 mV at u_capture.u_ram_0.u_ram (9.44, 137.184)
   FAIL  lvs          6 of 7 items passed, 361 s
           fail shorts: 163 shorts: VDD to VSS to _00071_ to _00112_, net9336 to u_tap_acc.gen_acc[7].acc[21], ...
   OPEN  drc          3 of 17 items passed, 954 s
           fail rule/V6.S.1-2-3: 18 of 'Min. spacing between V6 : 45nm' at (151.76, 89.90) in iqc_top, (136.40, 85.62) in iqc_top, (141.68, 85.71) in iqc_top and 15 more
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL iqc_top (not signed off): 22 passed; failed: lvs; open: routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against the first routed top:

* IR: VSS 37.2% to 6.36% and VDD 7.4% to 5.30%. The edge-row cut and the SRAM grid's
  halo removed the strip-edge peak; both rails still miss 2.5%, now at tile 4 (VDD) and
  at the west capture RAM (VSS). Not read further in this session.
* Rail shorts: routing's violation list (``routing/violations.txt``) has no short or
  spacing miss between a supply rail and a tile; its 4,877 entries are the detailed
  route's leftovers, 4,862 of them in the strip. Those leftovers also make the 163 LVS
  shorts, so lvs, which passed on the first routed top, fails here.
* V6: 18 markers, all at signal vias among the strip's leftovers, against 3,625 in the
  grid's stacks. The deck judged 141 of the die's 703 windows in this run, as in the
  run with ``--record`` on the first routed top (its report's note).
* Timing is worse (setup -392 ps against -316 ps, hold -97 ps against -62 ps) on a layout
  whose route is not finished; the cause is in ``runs/flow_top_fourth.rst``.

The run wrote the top's figures to ``runs/signoff.csv`` (setup -0.392188 ns, hold
-0.097158 ns, 682,650 um of wire, 201.52 mW, cell area 3,481.3 um2).

The new grid without a detailed route (run at 2e93fba)
------------------------------------------------------

``flowMg`` is the global route of the current settings (``flowM``) taken to fill and
GDS with no detailed route, so that the grid of commit 2e93fba (M8 and M9 straps of
1.6 um at 5.4 um) could be judged before any route was finished. ``signoff run --only
grid,drc,macros,power,ir`` on it (``build/flow/iqc_top`` linked to that folder for the
run, ``--out build/signoff/iqc_top_flowMg``)::

   PASS  grid         7 of 7 items passed, 21 s
   PASS  macros       15 of 15 items passed, 48 s
   ERROR power        0 of 1 items passed, 162 s
   OPEN  ir           0 of 1 items passed, 162 s
   FAIL  drc          3 of 4 items passed, 1537 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 36435 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL iqc_top (not signed off): 2 passed; failed: power, drc; open: ir

The deck found no marker in a judged rule (``drc_violations`` 0) and none of the stock
markers lies on M8 or M9. drc fails only because the pending row ``iqc_top:drc``, written
for ``flow5``'s routed layout, has nothing under it here. power and ir could not run:
extraction found no routed net. The layout has no signal wires, so this run says
nothing about routing, timing or LVS, and it was not recorded.

Whole run on the routed top of the 11.88 um strip (run ``flowY``)
----------------------------------------------------------------

The layout of run ``flowY`` (commit f275f9d: the 11.88 um strip, the die of 362.988
by 182.52 um, the detailed route capped at 15 passes with 173 violations left) was
judged whole by ``scripts/signoff_all.sh`` at commit 7f7d5b0, which runs ``signoff
run`` on each level and then the project's own checks, with ``build/flow/iqc_top``
pointing at ``flowY`` and seven jobs. Its pending reasons were still ``flow5``'s; the
``--record`` runs below had the new pending list (committed in 5b06115). The top's run ended SIGNOFF FAIL with 21 groups passing. ``levels``
and ``record`` failed only because the tile's run, made in the same script, failed its
record (the loop latency recorded as 15 before the half-sum stage); both levels were
then run again with ``--record`` (below). Report excerpt, group lines::

   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 83 s
   OPEN  electrical   1 of 13 items passed, 85 s
   OPEN  slack        28 of 36 items passed, 86 s
   PASS  crossings    8 of 8 items passed, 104 s
   PASS  bench        14 of 14 items passed, 210 s
   PASS  gatesim      20 of 20 items passed, 263 s
   PASS  macros       15 of 15 items passed, 264 s
   PASS  power        4 of 4 items passed, 272 s
   OPEN  clocks       14 of 16 items passed, 273 s
   OPEN  routing      4 of 27 items passed, 357 s
   OPEN  ir           0 of 2 items passed, 362 s
   OPEN  lvs          6 of 7 items passed, 424 s
   PASS  mutants      2 of 2 items passed, 1251 s
   OPEN  drc          3 of 10 items passed, 1587 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       10 of 17 items passed, 0 s
   figures: bench_symbols_per_cycle=8 bench_loop_latency_cycles=16 synth_cells=21344 die_area_um2=66253 core_area_um2=65079 cell_area_um2=3587.8 wire_length_um=5.8367e+05 power_mw=200.96 period_ns=0.909 setup_slack_ns=-0.081579 hold_slack_ns=-0.061615 timed_endpoints=20046 exceptions=18 excepted_endpoints=1058 max_delays_ns=0.909

Lock, design, size, structure, parasitics, corners, coverage, exceptions, constrained,
sdc, rtl and goals pass as well; frozen, antenna, rebuilt and faults have nothing to
judge. The failing items (pending reasons cut off)::

   fail setup/func/SS: -0.081579 ns (at least 0), u_tap_acc.tap_coef[59]$_DFF_P_/QN to u_tile_4/tap_coef[59]; 92 of 9691 endpoints miss, by 2.522 ns in all
   fail output_setup/func/SS: -0.077502 ns (at least 0), u_feeder.eq_data[144]$_DFFE_PP_/QN to eq_data[144]; 9 of 332 endpoints miss, by 0.4326 ns in all
   fail hold/func/SS: -0.042524 ns (at least 0), u_feeder.smp_data[95]$_DFF_P_/QN to u_settings.tap_init[62]$_SDFF_PN0_/SI; 287 of 9689 endpoints miss, by 3.665 ns in all
   fail hold/func/TT: -0.045104 ns (at least 0), u_history.ram_wdata[18]$_DFF_P_/QN to u_history.u_ram.u_ram/wd_in[18]; 353 of 9689 endpoints miss, by 9.701 ns in all
   fail hold/func/FF: -0.061615 ns (at least 0), u_history.ram_wdata[231]$_DFF_P_/QN to u_history.u_ram.u_ram/wd_in[231]; 443 of 9689 endpoints miss, by 14.44 ns in all
   fail slew/func/SS: 980 pins over; worst place6356/A 0.8092 ns (at most 0.32), _32036_/B 0.803 ns (at most 0.32)
   fail capacitance/func/SS: 4 pins over; worst u_reduce.steps[234]$_DFF_P_/QN 55.03 fF (at most 46.08), u_reduce.steps[172]$_DFF_P_/QN 50.24 fF (at most 46.08)
   fail slew/func/TT: 99.177 ps (at most 60), u_settings.loop_on$_SDFF_PN0_/CLK; 1 of 3575 pins over
   fail rules/Lef58EolKeepOut/M2: 39 ... _00091_ and _16617_ at 153.639 95.454 um ...
   fail drop/VDD: 3.3586 % (at most 2.5), 23.5 mV at u_tile_4 (318.216, 43.2)
   fail drop/VSS: 3.8411 % (at most 2.5), 26.9 mV at u_tile_3 (315.984, 139.32)
   fail shorts: 21 shorts: VDD to _02911_ to grd_terms[938] to u_tap_acc.gen_acc[8].acc[21], VSS to _00585_, ...
   fail rule/M4.S.1: 6 of 'Min. vertical spacing between M4 : 24nm' at (163.57, 92.06) in iqc_top, ...

The shift-mode lines repeat the func lines of slack, electrical and clocks. Routing
fails in 23 items, all end-of-line, spacing and cut rules at x = 130 to 164 um in the
strip. The deck ran on 141 of the die's 703 windows and judged 18 markers in 7 rules
(M4 spacing 8, M4 bends 4, M5 2, M6 2, V4 1, V5 1), all in the same place.

Against ``flow5`` (the 9.72 um strip, whole run at 96372af): setup -81.6 ps against
-392.2 ps, hold at FF -61.6 ps against -97.2 ps, 980 slew pins against 1,144, port skew
now passes, clock slew 99 ps at one pin against 185 ps at eight, router violations
173 against 4,877, deck markers 18 against 594, LVS shorts 21 against 163, and IR
3.36% and 3.84% against 5.30% and 6.36%.

The project's own checks in the same script: the chain checks of both levels, the
tile's floorplan check, the four-state reset simulation, the scan shift simulation of
both levels (the top's 8 chains of 2,375 or 2,376 flops, 4,816 shift cycles, 250 s) and
every must-fail run pass. Flat timing fails (``runs/flat_timing.rst``). The top's
floorplan check passed in this run only because its walk back from each SE pin had
been raised from 16 to 64 buffers; with the walk put back to 16 it fails on this
layout (963 SE pins more than 16 buffers from ``scan_en``, ``runs/flow_top_sixth.rst``).

With the tile's run passing again, ``signoff run signoff/iqc_top.toml --record -j 7``
on the same layout wrote the top's 15 figures to ``runs/signoff.csv`` and ended::

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN iqc_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item of this run is on the pending list, so the verdict is OPEN, not
PASS; the figures of the other groups are those above.

Whole run on the routed top of run ``flowL``
--------------------------------------------

The layout of run ``flowL`` (the flow of commit c2249d5 on the same outline: SRAM clock
chains aimed at their launch registers, ``scan_en`` repeaters, the size pass's 80 ps
setup margin; detailed route capped at 15 passes with 200 violations left;
``runs/flow_top_eighth.rst``) was judged with ``build/flow/iqc_top`` pointing at
``flowL``.

The first run (``signoff run signoff/iqc_top.toml --record -j 12``) stopped in every
group that reads the netlist: rtl, structure, crossings, equiv, power and gatesim
ended ERROR, since Yosys refused the written netlist (``Cannot add cell
\scan_enable_repeater_0 because a signal with the same name was already created``),
and parasitics failed on the same 13 nets. It was stopped before it ended, and wrote
no figures. The tree script of c1b4d47 had given each ``scan_en`` repeater's output
net the repeater's name; ``flow/scripts/net_name_eco.tcl`` renamed the 13 nets in
``flowL``'s ``6_1_fill.odb``, and the final report and GDS steps ran again.

The second run, with the pending list as it stood (``flowY``'s reasons, rewritten for
``flowL`` after it), ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  crossings    8 of 8 items passed, 40 s
   PASS  bench        14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 62 s
   OPEN  electrical   7 of 13 items passed, 62 s
   OPEN  slack        28 of 36 items passed, 62 s
   PASS  macros       15 of 15 items passed, 63 s
   PASS  corners      11 of 11 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  gatesim      20 of 20 items passed, 140 s
   OPEN  clocks       14 of 16 items passed, 146 s
   PASS  constrained  19 of 19 items passed, 146 s
   PASS  exceptions   3 of 3 items passed, 147 s
   PASS  sdc          21 of 21 items passed, 148 s
   PASS  power        4 of 4 items passed, 179 s
   OPEN  routing      4 of 25 items passed, 187 s
   OPEN  ir           0 of 2 items passed, 220 s
   OPEN  lvs          6 of 7 items passed, 266 s
   PASS  rtl          6 of 6 items passed, 271 s
   PASS  mutants      2 of 2 items passed, 322 s
   OPEN  drc          3 of 8 items passed, 712 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN iqc_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The failing items (pending reasons cut off; shift-mode lines repeat the func lines)::

   fail setup/func/SS: -0.038144 ns (at least 0), u_settings.tap_load$_SDFF_PN0_/QN to u_tap_acc.gen_acc[6].acc[22]$_SDFF_PN0_/D; 39 of 9691 endpoints miss, by 0.7646 ns in all
   fail output_setup/func/SS: -0.003869 ns (at least 0), u_feeder.eq_data[8]$_DFFE_PP_/QN to eq_data[8]; 1 of 332 endpoints miss, by 0.003869 ns in all
   fail hold/func/SS: -0.048436 ns (at least 0), u_reduce.pair_terms[201]$_DFF_P_/QN to u_settings.tap_init[11]$_SDFF_PN0_/SI; 30 of 9689 endpoints miss, by 1.07 ns in all
   fail hold/func/TT: -0.039054 ns (at least 0), u_reduce.pair_terms[201]$_DFF_P_/QN to u_settings.tap_init[11]$_SDFF_PN0_/SI; 47 of 9689 endpoints miss, by 0.9489 ns in all
   fail hold/func/FF: -0.031561 ns (at least 0), u_reduce.pair_terms[201]$_DFF_P_/QN to u_settings.tap_init[11]$_SDFF_PN0_/SI; 156 of 9689 endpoints miss, by 1.427 ns in all
   fail slew/func/SS: 370 pins over; worst _31520_/A 0.5923 ns (at most 0.32), _27724_/A 0.5844 ns (at most 0.32)
   fail slew/func/TT: 86 pins over; worst _31520_/A 0.4078 ns (at most 0.32), _27724_/A 0.4064 ns (at most 0.32)
   fail slew/func/FF: 19 pins over; worst place7128/A 0.3679 ns (at most 0.32), _23457_/A 0.366 ns (at most 0.32)
   fail slew/func/TT: 122.58 ps (at most 60), u_settings.loop_on$_SDFF_PN0_/CLK; 1 of 3575 pins over
   fail rules/Lef58EolKeepOut/M2: 33 in .../routing/violations.txt: _01398_ and _02879_ at 147.051 90.288 um, ...
   fail drop/VDD: 3.3599 % (at most 2.5), 23.5 mV at u_tile_4 (318.216, 43.2)
   fail drop/VSS: 3.8414 % (at most 2.5), 26.9 mV at u_tile_3 (315.984, 139.32)
   fail shorts: 24 shorts: VDD to _15917_ to _16127_ to tap_coef[34], VSS to _02878_, ...
   fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (147.20, 92.99) in iqc_top, ...
   figures: bench_symbols_per_cycle=8 bench_loop_latency_cycles=16 synth_cells=21344 die_area_um2=66253 core_area_um2=65079 cell_area_um2=3549.8 wire_length_um=5.925e+05 power_mw=200.89 period_ns=0.909 setup_slack_ns=-0.038144 hold_slack_ns=-0.048436 timed_endpoints=20046 exceptions=18 excepted_endpoints=1058 max_delays_ns=0.909

Routing fails in 21 items, 200 violations, 196 of them at x = 140 to 160 um in the
strip. The deck ran on 141 of the die's 703 windows and judged 22 markers in 5 rules
(M4 horizontal spacing 8, M4 vertical spacing 6, M4 bends 4, M5 2, V4 2): twenty at
x = 144.6 to 148.1 um and two at 222.9 um. No capacitance miss is left.

Against ``flowY``: setup -38.1 ps against -81.6 ps (39 endpoints against 92), output
setup -3.9 ps against -77.5 ps, hold at FF -31.6 ps against -61.6 ps (156 endpoints
against 443), the worst hold now at SS (-48.4 ps against -42.5 ps), slew pins at SS 370
against 980, capacitance pins 0 against 4, clock slew at the one pin 122.6 ps against
99.2 ps, router violations 200 against 173, deck markers 22 against 18, LVS shorts 24
against 21, IR the same.

``scripts/signoff_all.sh`` then ran on the same layout at commit d11646e (14 jobs)::

   signoff_iqc_tile         PASS    235s
   signoff_iqc_top          FAIL    672s
   floorplan_iqc_tile       PASS      1s
   floorplan_iqc_top        PASS      4s
   chains_iqc_tile          PASS      1s
   chains_iqc_top           PASS      2s
   reset_x                  PASS      2s
   scan_shift_iqc_tile      PASS      1s
   scan_shift_iqc_top       PASS    180s
   scan_shift_fails         PASS     37s
   flat_timing              FAIL    507s
   flat_timing_fails        PASS     97s
   chains_fail              PASS      1s
   floorplan_fails          PASS      1s

The top's step fails because the script passes only SIGNOFF PASS; its run ended
``SIGNOFF OPEN iqc_top (not signed off): 23 passed; open: routing, ir, drc, lvs, slack,
clocks, electrical``, record passing now against the figures written above. The tile's
run, on the tile's unchanged layout, gave SIGNOFF PASS. Flat timing fails
(``runs/flat_timing.rst``); the floorplan check of the top, with its 16-buffer walk
from each SE pin, passes on this layout.

Whole run on the routed top of run ``flowG2``
---------------------------------------------

The layout of run ``flowG2`` (commit be05e20 with the loop core at 60%, the scan
segments ordered on the tree and the clock nets to tiles split, the defaults since;
detailed route capped at 15 passes with 6 violations left; ``runs/flow_top_ninth.rst``)
was judged with ``build/flow/iqc_top`` pointing at ``flowG2`` and the top's views
written again from it (``signoff run signoff/iqc_top.toml --record -j 12``). The
pending list still carried ``flowL``'s reasons during the run; it was rewritten for
``flowG2`` from this report afterwards. The run ended as below; the reasons in brackets
that the command prints from ``signoff/pending`` are left out, and long lines are
cut::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 12 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  crossings    8 of 8 items passed, 43 s
   PASS  bench        14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 65 s
   OPEN  electrical   1 of 13 items passed, 65 s
           fail slew/func/SS: 583 pins over; worst place6991/A 0.6292 ns (at most 0.32), clone_1_u_history.u_clock_gate.u_icg/SE 0.5808 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst place6827/Y 95.74 fF (at most 92.16)
           fail slew/func/TT: 200 pins over; worst place6991/A 0.5687 ns (at most 0.32), clone_1_u_history.u_clock_gate.u_icg/SE 0.5501 ns (at most 0.32)
           fail capacitance/func/TT: 1 pins over; worst place6827/Y 95.9 fF (at most 92.16)
           fail slew/func/FF: 165 pins over; worst place6991/A 0.5374 ns (at most 0.32), clone_1_u_history.u_clock_gate.u_icg/SE 0.5373 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst place6827/Y 96.12 fF (at most 92.16)
           fail slew/shift/SS: 583 pins over; worst place6991/A 0.6292 ns (at most 0.32), clone_1_u_history.u_clock_gate.u_icg/SE 0.5808 ns (at most 0.32)
           fail capacitance/shift/SS: 1 pins over; worst place6827/Y 95.74 fF (at most 92.16)
           fail slew/shift/TT: 200 pins over; worst place6991/A 0.5687 ns (at most 0.32), clone_1_u_history.u_clock_gate.u_icg/SE 0.5501 ns (at most 0.32)
           fail capacitance/shift/TT: 1 pins over; worst place6827/Y 95.9 fF (at most 92.16)
           fail slew/shift/FF: 165 pins over; worst place6991/A 0.5374 ns (at most 0.32), clone_1_u_history.u_clock_gate.u_icg/SE 0.5373 ns (at most 0.32)
           fail capacitance/shift/FF: 1 pins over; worst place6827/Y 96.12 fF (at most 92.16)
   OPEN  slack        28 of 36 items passed, 66 s
           fail setup/func/SS: -0.051318 ns (at least 0), u_tap_acc.tap_coef[132]$_DFF_P_/QN to u_tile_3/tap_coef[132]; 12 of 9692 endpoints miss, by 0.1792 ns in all
           fail output_setup/func/SS: -0.004457 ns (at least 0), u_feeder.eq_data[151]$_DFFE_PP_/QN to eq_data[151]; 2 of 332 endpoints miss, by 0.008667 ns in all
           fail hold/func/SS: -0.009272 ns (at least 0), u_history.count[1]$_SDFFE_PN0P_/QN to u_history.count[15]$_SDFFE_PN0P_/SI; 4 of 9690 endpoints miss, by 0.01211 n...
           fail hold/func/TT: -0.01794 ns (at least 0), u_history.count[1]$_SDFFE_PN0P_/QN to u_history.count[15]$_SDFFE_PN0P_/SI; 120 of 9690 endpoints miss, by 0.7972 n...
           fail hold/func/FF: -0.028558 ns (at least 0), u_tile_6/out_data[10] to u_feeder.eq_data[130]$_DFFE_PP_/D; 236 of 9690 endpoints miss, by 3.536 ns in all
           fail hold/shift/SS: -0.024852 ns (at least 0), rst_n to u_reset_sync.meta$_DFF_P_/D; 5 of 9692 endpoints miss, by 0.03697 ns in all
           fail hold/shift/TT: -0.019587 ns (at least 0), rst_n to u_reset_sync.meta$_DFF_P_/D; 121 of 9692 endpoints miss, by 0.8168 ns in all
           fail hold/shift/FF: -0.028558 ns (at least 0), u_tile_6/out_data[10] to u_feeder.eq_data[130]$_DFFE_PP_/D; 237 of 9692 endpoints miss, by 3.555 ns in all
   PASS  corners      11 of 11 items passed, 66 s
   PASS  macros       15 of 15 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  gatesim      20 of 20 items passed, 149 s
   OPEN  clocks       11 of 16 items passed, 178 s
           fail port_skew/func/SS/clk: 0.04737 ns (at most 0.04545), u_tx_pipe.tx_out[20]$_DFF_P_/CLK at 0.4851, mean 0.4378; 26 of 554 port registers over
           fail slew/func/TT: 171.76 ps (at most 60), u_settings.loop_on$_SDFF_PN0_/CLK; 1 of 3575 pins over
           fail port_skew/func/TT/clk: 0.047941 ns (at most 0.04545), u_tx_pipe.tx_out[20]$_DFF_P_/CLK at 0.3832, mean 0.3352; 26 of 554 port registers over
           fail port_skew/func/FF/clk: 0.048435 ns (at most 0.04545), u_tx_pipe.tx_out[20]$_DFF_P_/CLK at 0.3262, mean 0.2778; 26 of 554 port registers over
           fail slew/shift/TT: 171.76 ps (at most 60), u_settings.loop_on$_SDFF_PN0_/CLK; 1 of 3575 pins over
   PASS  constrained  19 of 19 items passed, 178 s
   PASS  exceptions   3 of 3 items passed, 179 s
   PASS  sdc          21 of 21 items passed, 180 s
   PASS  power        4 of 4 items passed, 181 s
   OPEN  routing      4 of 8 items passed, 211 s
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: VDD and tap_coef[141] at 141.972 90.685 um
           fail rules/Short/M2: 2 in .../routing/violations.txt: _01363_ and _16604_ at 141.867 92.565 um, _16561_ and _16570_ at 141.948 90.027 um
           fail rules/Short/M4: 3 in .../routing/violations.txt: VSS and grd_terms[801] at 141.780 90.192 um, VSS and net7922 at 141.780 92.352 um, VSS and tap_coef[91] a...
           fail shorts: 5 shorts: _01363_ to _16604_ on M2 at 141.867 92.565 um, _16561_ to _16570_ on M2 at 141.948 90.027 um, VSS to tap_coef[91] on M4 at 141.780 89.63...
   PASS  rtl          6 of 6 items passed, 228 s
   OPEN  ir           0 of 2 items passed, 234 s
           fail drop/VDD: 3.363 % (at most 2.5), 23.5 mV at u_tile_4 (318.216, 43.2)
           fail drop/VSS: 3.8484 % (at most 2.5), 26.9 mV at u_tile_3 (315.984, 139.32)
   OPEN  lvs          6 of 7 items passed, 283 s
           fail shorts: 3 shorts: VSS to grd_terms[801] to net7922 to tap_coef[91], _01363_ to _16604_, _16561_ to _16570_
   PASS  mutants      2 of 2 items passed, 392 s
   OPEN  drc          3 of 4 items passed, 744 s
           fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (141.73, 89.64) in iqc_top, (141.83, 89.64) in iqc_top, (141.73, 90.19) in iqc_top and 3 more; stock blocks have ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=8 bench_loop_latency_cycles=16 synth_cells=21344 die_area_um2=66253 core_area_um2=65079 cell_area_um2=3609.6 wire_length_um=6.2585e+05 power_mw=202.06 period_ns=0.909 setup_slack_ns=-0.051318 hold_slack_ns=-0.028558 timed_endpoints=20048 exceptions=18 excepted_endpoints=1056 max_delays_ns=0.909
   SIGNOFF OPEN iqc_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against ``flowL``: the router's violations fell from 200 to 6, the deck's markers from 22
in five rules to 6 in one, and the LVS shorts from 24 to 3, all at x = 141.7 to 142.0 um.
Setup is worse at its worst endpoint (-51.3 ps against -38.1) and better in total (12
endpoints and 0.18 ns against 39 and 0.76 ns). Hold at SS improved (-9.3 ps against
-48.4); at FF the worst improved (-28.6 ps against -31.6) but more endpoints miss (236
against 156). Slew misses rose from 370 to 583 and one capacitance miss appeared. Port
skew, which passed on ``flowL``, misses by 1.9 to 3.0 ps at 26 of the east TX column's
registers, and the clock slew at ``u_settings.loop_on`` rose from 122.6 to 171.8 ps (the
register stands in the loop core region, about 100 um from its gated clock's leaf
buffer in the west column). IR is unchanged. Every miss stands in ``signoff/pending``.

Whole run on the routed top of run ``flowR2``
---------------------------------------------

The layout of run ``flowR2`` (``flowR1``'s placement, tree and first detailed route with
the flow's defaults of commit 3999fdf: the scan chains' ends drawn towards their ports,
register clock pins far from their buffer fed by chains of their own, and the shift
mode's reset constraints of commit 1a539e2; 5 router violations left after 15 passes;
the ECO on the detailed route off; ``runs/flow_top_tenth.rst``) was judged with
``build/flow/iqc_top`` pointing at ``flowR2`` (``signoff run signoff/iqc_top.toml
--record -j 12``). A first run on the same layout, before its clock chains' nets were
renamed, stopped Yosys in six groups (a wire and a cell of one name) and is not
recorded; the clocks and drc rows were taken out of ``signoff/pending`` before this run,
since the first run found nothing failing under them. The pending list carried
``flowG2``'s reasons during the run and was rewritten for ``flowR2`` afterwards. The run
ended as below; the reasons in brackets and the notes are left out, and long lines are
cut::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  crossings    8 of 8 items passed, 53 s
   PASS  bench        14 of 14 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 78 s
   OPEN  electrical   1 of 13 items passed, 78 s
           fail slew/func/SS: 568 pins over; worst _27755_/A 0.564 ns (at most 0.32), _33715_/A1 0.5606 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst place6827/Y 92.31 fF (at most 92.16)
           fail slew/func/TT: 175 pins over; worst _33715_/A1 0.5616 ns (at most 0.32), _33765_/A1 0.5615 ns (at most 0.32)
           fail capacitance/func/TT: 1 pins over; worst place6827/Y 92.47 fF (at most 92.16)
           fail slew/func/FF: 145 pins over; worst _33715_/A1 0.5888 ns (at most 0.32), _33765_/A1 0.5887 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst place6827/Y 92.69 fF (at most 92.16)
           fail slew/shift/SS: 568 pins over; worst _27755_/A 0.564 ns (at most 0.32), _33715_/A1 0.5606 ns (at most 0.32)
           fail capacitance/shift/SS: 1 pins over; worst place6827/Y 92.31 fF (at most 92.16)
           fail slew/shift/TT: 175 pins over; worst _33715_/A1 0.5616 ns (at most 0.32), _33765_/A1 0.5615 ns (at most 0.32)
           fail capacitance/shift/TT: 1 pins over; worst place6827/Y 92.47 fF (at most 92.16)
           fail slew/shift/FF: 145 pins over; worst _33715_/A1 0.5888 ns (at most 0.32), _33765_/A1 0.5887 ns (at most 0.32)
           fail capacitance/shift/FF: 1 pins over; worst place6827/Y 92.69 fF (at most 92.16)
   OPEN  slack        28 of 36 items passed, 79 s
           fail setup/func/SS: -0.02676 ns (at least 0), u_tap_acc.tap_coef[98]$_DFF_P_/QN to u_tile_3/tap_coef[98]; 13 of 9692 endpoints miss, by 0.1616 ns in all
           fail output_setup/func/SS: -0.03141 ns (at least 0), u_feeder.eq_data[20]$_DFFE_PP_/QN to eq_data[20]; 3 of 332 endpoints miss, by 0.05192 ns in all
           fail hold/func/SS: -9.4e-05 ns (at least 0), u_tile_6/grd_adapt to u_reduce.pair_adapt[1]$_SDFF_PN0_/D; 1 of 9690 endpoints miss, by 9.4e-05 ns in all
           fail hold/func/TT: -0.021907 ns (at least 0), u_tile_6/grd_adapt to u_reduce.pair_adapt[1]$_SDFF_PN0_/D; 86 of 9690 endpoints miss, by 0.5425 ns in all
           fail hold/func/FF: -0.039954 ns (at least 0), u_tile_6/grd_adapt to u_reduce.pair_adapt[1]$_SDFF_PN0_/D; 281 of 9690 endpoints miss, by 3.023 ns in all
           fail hold/shift/SS: -9.4e-05 ns (at least 0), u_tile_6/grd_adapt to u_reduce.pair_adapt[1]$_SDFF_PN0_/D; 1 of 9691 endpoints miss, by 9.4e-05 ns in all
           fail hold/shift/TT: -0.021907 ns (at least 0), u_tile_6/grd_adapt to u_reduce.pair_adapt[1]$_SDFF_PN0_/D; 86 of 9691 endpoints miss, by 0.5425 ns in all
           fail hold/shift/FF: -0.039954 ns (at least 0), u_tile_6/grd_adapt to u_reduce.pair_adapt[1]$_SDFF_PN0_/D; 281 of 9691 endpoints miss, by 3.023 ns in all
   PASS  corners      11 of 11 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  macros       15 of 15 items passed, 100 s
   PASS  gatesim      20 of 20 items passed, 117 s
   PASS  power        4 of 4 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 200 s
   PASS  constrained  19 of 19 items passed, 201 s
   PASS  exceptions   3 of 3 items passed, 201 s
   PASS  sdc          21 of 21 items passed, 202 s
   PASS  rtl          6 of 6 items passed, 215 s
   OPEN  ir           0 of 2 items passed, 272 s
           fail drop/VDD: 3.3631 % (at most 2.5), 23.5 mV at u_tile_4 (318.216, 43.2)
           fail drop/VSS: 3.8497 % (at most 2.5), 26.9 mV at u_tile_3 (315.984, 139.32)
   OPEN  routing      4 of 8 items passed, 283 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and _16452_ at 141.832 88.020 um
           fail rules/Metal_Spacing/M6: 3 in .../routing/violations.txt: VSS and grd_terms[99] at 76.980 88.169 um, VSS and net8024 at 141.780 93.379 um, VSS and tap_coef...
           fail rules/Short/M2: 1 in .../routing/violations.txt: net6291 and net8294 at 141.606 91.917 um
           fail shorts: 1 shorts: net6291 to net8294 on M2 at 141.606 91.917 um
   OPEN  lvs          6 of 7 items passed, 344 s
           fail shorts: 1 shorts: net6291 to net8294
   PASS  mutants      2 of 2 items passed, 426 s
   PASS  drc          3 of 3 items passed, 873 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=8 bench_loop_latency_cycles=16 synth_cells=21344 die_area_um2=66253 core_area_um2=65079 cell_area_um2=3600.8 wire_length_um=6.2495e+05...
   SIGNOFF OPEN iqc_top (not signed off): 24 passed; open: routing, ir, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against ``flowG2``: the clocks group passes (``u_settings.loop_on``'s clock pin, 171.8 ps
of slew on ``flowG2``, is fed by a chain of its own, and port skew is within 45.45 ps),
and so does the deck (6 markers on ``flowG2``). The router's violations fell from 6 to
5 and the LVS shorts from 3 to 1, all beside the VSS straps' via stacks. Setup improved
at its worst endpoint (-26.8 ps against -51.3) but the eq_data outputs miss by 31.4 ps
(4.5). Hold at SS is -0.1 ps (-9.3), the shift mode's reset path no longer misses, and
at FF the worst hold is -40.0 ps over 281 endpoints (-28.6 ps over 236). Slew misses
fell from 583 to 568, and the one capacitance miss from 95.7 to 92.3 fF. IR is
unchanged.
