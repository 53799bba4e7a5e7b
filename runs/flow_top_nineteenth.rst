Top: the strip's straps off the tile's pins, laid out again and judged
=====================================================================

This record follows ``runs/flow_top_eighteenth.rst``. The RTL and the tile's
settings did not change. The flow of the top changed in five places, each in its
own commit: the strip's M5 straps moved into the gaps that ``u_tile_6`` leaves
between its loop-edge pins (commit fa0e745), the clock tree's far buffers get
chains of their own after the tree (the same commit), a route pass of the ECOs that
stops on a pin without an access point runs again with that pin's net stripped too
(commit 16334a7), the slew ECO's split step runs once, after the delay cells and the
threshold-voltage swaps (commit ddf8812, whose message calls the run ``flowZ``, a name
an earlier record had used; it is ``flowAA`` here), and the delay cells' stage runs
once more after the swaps in place (commit 7bf2e5b). The run is ``flowAA``
(synthesis to the detailed route) and ``flowAAe`` (after the post-route ECOs). The
machine was new: the build folder started empty, so the tile was built again from
the checkout first. Thread counts are given with each step.

Why the straps moved
--------------------

``flowW``, ``flowX`` and ``flowY`` left their last router violations at x = 136.0 to
136.8 um, y = 87.3 to 88.9 um, at three placements. The strip's rows there lie on
``u_tile_6``'s loop edge (the tile stands in R180 at x = 122.256 to 197.64 um, y = 1.08
to 85.32 um), whose M5 pins at y = 85.12 to 85.32 um stand eight to the micron over
x = 126 to 160 um, facing the loop core. The tile leaves gaps between them for its
own M5 straps, at x = 130.968 to 131.568, 136.488 to 136.944, 141.864 to 142.368,
147.288 to 147.744, 152.664 to 153.264 and 158.088 to 158.64 um. The top's strip
straps (VSS at x = 1.32 um plus multiples of 5.4 um, offset 0.300) stood 0.24 um west
of those gaps, over one of the tile's pins or with a pin in the slot between the VSS
and VDD straps: ``grd_terms[60]`` at x = 136.464 um in the slot from 136.44 to 136.512
um, for one. Each strap drops a via stack (M2 to M5, and M5 to M8 under the M8
straps) to every rail, and the violations' box, 1.6 um high, matches the M6 and M7
pads of the M5 to M8 stack. At an offset of 0.540 um the pairs stand centred in
``u_tile_6``'s gaps, 0.072 um clear of its pins on each side. Counted over all eight
tiles' strip-edge pins (a probe of the tiles' pins against the straps' x): 56 pins
in a slot and 114 under a strap at 0.300, 43 and 97 at 0.540, none of them
``u_tile_6``'s; between x = 120 and 162 um only two pins of the north row's
``u_tile_1`` remain in a slot. The other tiles are not placed at multiples of 5.4 um,
so their gaps fall elsewhere in the pitch, and no offset clears every tile.

Why the tree's far buffers get chains
-------------------------------------

On ``flowYe``, 34 of 553 port registers of ``clk`` came later than the mean by up to
60.1 ps at SS in sign-off, against 45.45 ps; all were ``u_feeder.eq_data`` registers
in the strip. ``eq_data[133]`` at (124.4, 88.6) um hangs on a leaf buffer at (129.8,
89.9) um, which the level-4 buffer ``clkbuf_4_1__f`` drives from (36.4, 90.2) um, 93
um away. A probe on ``flowY``'s tree (``4_cts.odb``, placement estimate) gave each
tree buffer further than 90 um from its driver a chain of its own
(``top_clock_reach.tcl``, as ``top_post_cts.tcl`` now does): the latest port register
came 40.6 ps after the mean instead of 50.5, and none was over the limit; chains that
start one level further up left 24 over (47.5 ps), and two levels up 35 (70.6 ps),
since the tree's upper nets then carry more load. Sign-off read about 10 ps more
than that estimate on ``flowYe``.

On ``flowAA``'s own tree no buffer stands more than 90 um from its driver, so the
branch chains took none; the register pin chains took one (``u_settings.loop_on``, 118
um from its leaf). The port registers on the global route's database, placement
estimate (the measurement of the committed ``scripts/probes/clock_branch_trial.tcl``,
run from a copy in the build folder on ``5_1_grt.odb``): 548 registers,
mean 390.6 ps, latest 409.5 ps (``eq_data[26]``, 18.9 ps after the mean), earliest
378.4 ps; none over 45.45 ps.

flowAA: the tile, then the top to the detailed route
----------------------------------------------------

* Tile: ``make tile-routed-views NUM_CORES=8`` from the empty build folder, 23
  minutes. ``signoff run signoff/iqc_tile.toml --record -j 3`` on it: SIGNOFF PASS, 26
  checks, 13 minutes; every recorded figure the same as before (``runs/signoff.csv``
  unchanged; setup +10.3 ps, hold +7.1 ps, 29,137 synthesized cells, 19.086 mW). The
  top's levels check needs this run, since it counts every RTL file.
* Top: ``make top-synth`` and ``make top-grt`` at 12 threads, 13 minutes. The tree's
  repair (placement estimate): 2,587 hold buffers, setup +13.0 ps, hold +9.6 ps. Global
  route: no overflow after 9 extra iterations, 655,865 um; on its parasitics setup
  -228.5 ps and hold -25.4 ps, after the size pass (116 cells: 43 up, 73 to another
  Vt) setup +80.1 ps and hold -25.9 ps; 241 slew and capacitance lines marked VIOLATED.
* Detailed route (``make top-final NUM_CORES=14``, 62 minutes), violations after each
  pass: 17,123, 7,014, 6,354, 1,508, 815, 406, 315, 237, 126, 112, 57, 50, 43, 43, 8.
  The eight are spacings, no short: four on M6 where a signal passes the M6 pad of an
  M5-to-M8 via stack (x = 131.2, 136.6 twice and 250.0 um), three on M3 at a rail's
  via stack (x = 72.1, 131.2 and 136.9 um) and one end-of-line keep-out on M3 at x =
  131.2 um. ``flowY`` left seven, four of them shorts, in one box at x = 136.5 um.

flowAAe: the post-route ECOs
----------------------------

``make top-final NUM_CORES=14`` went on into the post-route stages with the defaults of
commit 16334a7 (the split step off):

* The violations' ECO, first round: its route pass stopped in its second pass with
  DRT-1231 ("Pin u_reduce.steps[137]$_DFF_P_/SE does not have access point"), on the
  scan-enable net ``scan_enable_4_76``, which the round had not touched (the cell
  stands at x = 85.4 um, 13 um from the nearest violation). ``signoff help closing``
  names the trap and its cure: strip that net's wires too and route again. The route
  pass now does so by itself (commit 16334a7); run again: 193, 21, 23, 17, 17 and 0
  violations, so no second round ran.
* Delay cells (``top_hold_eco.tcl``): on the extracted route setup -28.9 ps and hold
  -42.4 ps; 493 endpoints under the 8 ps margin outside the keep-out box (76 in it left
  out), 493 delay cells kept, one endpoint still under the margin; the route of the 916
  changed nets read 2,533, 616, 509, 115, 43, 41, 35, 35 and 0.
* Threshold-voltage swaps: 87 cells to SLVT for setup in three rounds, 91 drivers of
  nets over the slew limit: 276 pins over the limit before, 189 after, by the flow's
  timer; setup +17.2 ps.

189 pins is more than ``flowYe``'s 143 after the same swaps. A probe of the pins by
their driver (``probe_slew.tcl`` on that database): 18 on one net of 59 loads driven
by ``place6525`` (a BUFx6f), 95 on flip-flops (SDFHx1) driving two or three loads across
the strip, 50 on INVx1 and INVx2, 4 on delay cells. The split step that the make chain
had off takes exactly such nets, so the chain was stopped in the tiles' clock stage,
the split step moved after the swaps (and made one step by default), and the chain
resumed from the database saved after the swaps with make's own stage macros (a
makefile in the build folder that includes the project's and calls
``cell_eco_stage`` for split, tileclock and holdswap, then writes the stamp):

* Split step: 1 net split (``net6524``, 59 loads in 4 groups), 29 of 30 drivers sized
  up (9 in the keep-out box left as they are); 189 pins before, 128 after on the
  changed nets' estimate; route of 63 nets: 1,135, 215, 158, 43, 9, 9, 0.
* The tiles' clock chain: three BUFx12 before the clock pins of ``u_tile_1`` and
  ``u_tile_6``; route 39, 10, 7, 0.
* Swaps in place: the accumulators' clock branch (``u_tap_acc.u_clock_gate.u_icg``)
  42 clock cells to RVT, the hold misses' total from -1,005.6 to -158.9 ps at
  unchanged setup (+14.8 ps); then 328 cells swapped in place (95 to hold buffers), 15
  swaps undone for setup, slew or no gain; 75 endpoints still under the 10 ps margin;
  worst hold on the stage's estimate -26.8 ps; route 6, 6, 6, 0.

The flow's final report on that database (``make top-final``) read setup +14.8 ps with
no setup violation, hold 3 endpoints at its fast corner with the worst -26.8 ps
(``u_tap_acc.gen_acc[5].acc[8]`` to ``u_history.ram_wdata[219]``), 85 slew pins and no
capacitance pin. The worst hold endpoint stands at (132.7, 85.6) um, in the ECOs'
keep-out box of the strip's rows (x = 120 to 160 um, y = 80 to 100 um), which the
delay-cell stage leaves out. Its capture clock comes from
``clkbuf_leaf_13_u_history.snapshot_clk`` at (131.5, 86.4) um, fed over a net that also
reaches leaves at x = 33 to 39 um from ``clkbuf_1_1__f_u_history.snapshot_clk`` at (64.4,
92.3) um, 73 um away: at FF its input sees 200 ps of slew and 66.5 ps of wire delay.

So that one delay cell an endpoint need not be the last, the delay cells' stage was
made to run once more after the swaps (``IQC_HOLD_ECO_LAST``, commit 7bf2e5b), and run
on the database after the swaps (the same makefile way): 2 endpoints under the 8 ps
margin (1 more in the box left out), 2 delay cells, route 3, 1, 0. That stage read the
worst hold as +7.0 ps, 34 ps better than the final report: the swaps in place bring in
the kit's RVT cells, and only the swaps' own stage and the final report read the RVT
Liberty (``top_holdswap_eco.tcl``, ``top_final_rc.tcl``), not the stages' common loader
(``iqc_load_extracted_route`` in ``top_eco_procs.tcl``), so the last stage timed those
cells without their views. The final report after it (``make top-final
NUM_CORES=14``): setup +14.8 ps, hold 3 endpoints at the fast corner (worst -26.8 ps), 85
slew pins, no capacitance pin, no setup violation.

The chain of ``flowAAe`` is therefore the one that ``make top-final`` runs at commit
7bf2e5b from the detailed route on: the violations' ECO, delay cells, threshold-voltage
swaps, one split step, the tiles' clock chain, the swaps in place and the last delay
cells, in that order, each with its route pass at 14 threads; the stages from the split
step on ran from the database saved after the threshold-voltage swaps.

Whole run on ``flowAAe``
------------------------

``signoff run signoff/iqc_top.toml --record -j 8`` judged ``flowAAe`` whole (excerpt in
``runs/signoff_top.rst``), in 22 minutes. SIGNOFF FAIL, 22 groups passing:

* setup passes at every corner in both modes (+16.0 ps); the bench (16 runs), gatesim
  (24 items), coverage, mutants, equivalence, crossings, the SDC checks, power (201.39
  mW), levels and goals pass;
* routing, LVS, the deck (1,323 s) and the clocks failed only on ``flowYe``'s pending
  rows: nothing fails under them. The route has no violation, LVS no short, the deck
  no marker of a judged rule, and the clocks' port skew and slew pass at every corner;
* hold: -27.1 ps at FF over 1 endpoint (``u_tap_acc.gen_acc[5].acc[8]`` to
  ``u_history.ram_wdata[219]/SI``), -0.8 ps at TT over 1 (the same), -4.8 ps at SS over 1
  (``u_history.ram_wdata[227]`` to ``u_settings.loop_on/SI``), the same in shift;
* 85 slew pins at SS (4 TT, 1 FF); 1 capacitance pin, ``hold_eco_19911057/Y`` (an
  HB1xp67 before the capture RAM's ``wd_in[76]``) at 23.09 fF against 23.04;
* IR: VDD 3.36% and VSS 3.85% at the tiles' nodes, the 'tool:' row.

Against the figures that the README stated before the RTL's last two changes
(``flowR2b3``: hold -16.7 ps over 5 endpoints at FF, -3.7 ps over 1 at TT, -2.6 ps over 1
at SS; 146, 38 and 20 slew pins; no capacitance pin; routing, LVS, the deck and the
clocks passing): routing, LVS, the deck, the clocks, slew and the TT hold are as good or
better; the FF hold (-27.1 against -16.7 ps) and the SS hold (-4.8 against -2.6 ps) are
worse at their single endpoints, and one capacitance pin is over by 0.05 fF.

The pending rows were rewritten from this run: the routing, LVS, deck and clock rows
removed, the hold, slew and capacitance rows keyed as before with this run's figures,
and the ir row's own-check figures brought up to date. ``signoff run
signoff/iqc_top.toml --only slack,clocks,electrical,routing,lvs -j 6`` and ``--only
drc -j 4``, each with its own output folder, then read the new rows: routing 6 of 6,
LVS 7 of 7 and clocks 16 of 16 pass, slack and electrical are OPEN on their rows
(SIGNOFF PARTIAL); the deck passes 3 of 3 (2,204 s, on the GDS that ``make
handoff`` had streamed again, below).

While the whole run was in its deck, ``make handoff NUM_CORES=4`` ran (after the run
had cut the deck's windows from the GDS and passed power and levels). It did not start
the tile again (its RTL had not changed since the build), but ORFS's finish stage
streamed both levels' GDS again from the same DEF, with new bytes (the tile's SHA-256
from 215f3b53 to 178702cb). So the tile's whole run was made again on the new GDS:
``signoff run signoff/iqc_tile.toml --record -j 4``, SIGNOFF PASS, 26 checks, every
recorded figure the same.

Own checks on ``flowAAe``
-------------------------

One by one, on ``6_final``:

* floorplan check (``scripts/check_floorplan.tcl``, as ``make signoff`` runs it): 24 of
  24 pass; SLVT 6.4% of 27,485 cells; utilization 58.0%;
* chain walk: 8 chains through all 3,584 scan flip-flops;
* ``make scan-shift-top``: 8 chains of 2,377, 4,818 shift cycles, PASS (246 s);
* ``make flat-timing`` (3 threads): setup passes in both modes (func +17.3 ps at SS,
  shift +444.9 ps), hold -27.1 ps at FF over 1 endpoint in each mode, so FLAT TIMING
  FAIL; worst skew between the top's registers and a tile's 106.0 ps at SS, 71.4 ps at
  TT and 51.8 ps at FF; clock slew 35.4 ps at TT;
* ``make check-ir``: VDD 1.76% (worst ``clkbuf_leaf_105_clk_regs``, the tiles' nodes
  1.04%) and VSS 2.37% (worst ``hold_eco_21911077``, tiles 1.24%), PASS; ``make
  check-ir-fails``: fed by three bumps it fails at 52.94%, as it must;
* ``make handoff``: both levels' GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC
  in both modes; the hand-off SDC checks pass 7 of 7 in each mode at each level (tile
  4,277 endpoint slacks, top 10,282).

``runs/iqc_top_routed.png`` is drawn from ``flowAAe``'s GDS by ``make top-image``.
CI (``.ci/run`` on a clean clone of commit ddf8812, empty HOME, 6 cores) passed in 15
minutes beside the post-route stages.

A trial of the next step (not kept)
-----------------------------------

In a copy of the build folder, on the database after the swaps in place, the last
delay-cell stage ran again with two changes to the scripts (a patch kept in the build
folder, not committed): the stages' common loader reading the RVT Liberty, and the
stage taking the endpoints in the keep-out box too. Its extraction then read the worst
hold at -26.8 ps, as the final report does, and 12 endpoints under the 8 ps margin; 12
delay cells were kept (those of the box's endpoints legalized outside the box), 2
endpoints stayed under the margin, and the changed nets' placement estimate read the
worst at -35.9 ps. Its route pass read 322 violations after its first pass, against 3
for the two cells of ``flowAAe``'s last stage, and the trial was stopped in its second
pass, for time. Neither change is in the flow.

What the runs point to
----------------------

* The strip's straps in ``u_tile_6``'s pin gaps cleared the spot at x = 136.5 um: the
  router's eight last violations are spacings spread over four places, and one round of
  the violations' ECO cleared them.
* The delay-cell stages leave the keep-out box out and the stages' common loader does
  not read the RVT Liberty that the swaps in place bring in; the two hold endpoints
  left stand in the box, behind a long clock net of the history's snapshot clock.
* The delay-cell stage does not read a cell's capacitance limit, and the flow's timer
  reads the one capacitance pin under its limit.
