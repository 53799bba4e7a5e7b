Top global route
================

The top's first global route overflowed, and none of the changes below cleared it.
The strip's buses run east to west along a 9.72 um strip between two rows of tiles
that leave only M6 and M7 free above them. The horizontal layers therefore carry
nearly all the demand, while the vertical layers stay almost empty. A global route
without congestion iterations on the clock-tree database of ``flow_top_grt_adjust``
shows it per layer::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        288037   182420     63.33%      33 /  1 / 87972
   M3        348187    86735     24.91%       1 /  8 /   523
   M4        270913   167142     61.70%      34 /  0 / 62452
   M5        300668    60186     20.02%       2 / 10 /   688
   M6        812640   271194     33.37%      20 /  0 / 85634
   M7       1565008    67891      4.34%       1 / 10 /   659

The broadcast of the tap coefficients to all eight tiles (421 nets, 40,700 um of
horizontal span once buffered), the gradient terms (1,056 nets, 30,300 um) and the
feeders' samples (128 nets, 14,100 um) make up most of it. At a cut through the
strip at x = 140 um, 1,541 nets cross, against some 600 horizontal tracks in the
strip itself and M6 above the tiles.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow after 5 / 10 / 15 / 20 iterations
     - result
   * - ``flow_top_grt_first``
     - layer adjustment 0.25 on M2 to M7
     - 48,000 / 18,500 / not kept / not kept
     - stopped at iteration 10
   * - ``flow_top_grt_pads``
     - M5 to M8 stacks with two rows of cuts, so their M6 and M7 pads are 0.12 um
       rather than 0.8 um tall; adjustment 0.10 on M6 and M7
     - 53,600 / 15,700 / 11,900 / 12,900
     - stopped at iteration 20; overflow no longer falling
   * - ``flow_top_settings_region``
     - settings copies in the loop core region, so the step adders are not pulled
       to the strip's west end; adjustments 0.15 and 0.05
     - 58,300 / not reached
     - stopped: worst setup after the tree -91 ps on the tap accumulators
   * - ``flow_top_strip1188``
     - strip of 11.88 um (die 182.52 um high), placement density 0.75, then 0.70
     - not reached
     - global placement diverged twice (GPL-0305)
   * - ``flow_top_grt_adjust``
     - 9.72 um strip, adjustments 0.15 on M2 to M5 and 0.05 on M6 and M7
     - 51,700 / 15,000 / not kept / not kept
     - stopped at iteration 12

Thinner pads and smaller adjustments gave the global router more M6 and M7 (M6 from
706,000 to 813,000 tracks and M7 from 1,189,000 to 1,565,000), but the overflow
settles at about 12,000 in every case, spread over some 10,000 gcells with one or
two wires too many each. The hot spots move from above the tiles next to the strip
(x = 100 to 180 um, y = 50 and 120 um) to the strip itself west of its centre and
to its east end, where the collectors, the ``eq_`` pins, the ring's turn and the
start of the TX bus meet.

The taller strip is the change that adds horizontal tracks where they are needed,
but global placement blew up on it at iteration 290, when the main placement's wire
length rose 136% in ten iterations while the loop core region converged::

   290 |   0.3300 |  5.388628e+05 |  +35.31% |  1.90e-06 |
   300 |   0.6847 |  1.274822e+06 | +136.58% |  2.64e-06 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The top is therefore routed from ``flow_top_grt_adjust``: global routing stops after
15 iterations with ``-allow_congestion`` and the detailed router takes the residual
overflow. This goes against the rule of starting detailed routing only without
overflow, and it is listed as open in the README.

Detailed routing with the overflow left
---------------------------------------

``flow_top_route_first`` (commit 204d464) routes the clock-tree database of
``flow_top_grt_adjust`` in one global route of 15 congestion iterations with the
congestion allowed (``flow/scripts/top_global_route.tcl``), after the clock nets'
non-default rule is dropped. The stock stage could not be used: with the overflow
left, the router dropped the clock NDR one net at a time and ran all its iterations
again after each (over half an hour), and its incremental routes after repair and
power recovery stopped on GRT-0116 or left no routes for the parasitic estimate
(EST-0005). The global route ends at::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        322090   136693     42.44%       4 /  0 /  459
   M4        301867   145595     48.23%       4 /  0 /  471
   M6        813271   354539     43.59%       5 /  0 / 7209
   Total    3723338  1367000     36.71%      15 /  8 / 8262

The flow's own timing on the global-route estimate read -853.9 ps setup and
-209.4 ps hold. That session times ``scan_en`` as a plain input (the flow lifts its
case analysis for hold repair), and the paths behind these figures were not read,
so they are not sign-off figures.

Detailed routing on 14 threads was stopped in its seventh iteration, at the end of
the session's time, with the violations still falling:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 43,796
     - 35,052
     - 31,805
     - 23,634
     - 20,489
     - 18,818

Not run for the top: the end of detailed routing, fill, GDS, the hand-off views, the
whole sign-off, flat timing on routed parasitics and the scan shift on the routed
netlist.

Cause of the overflow: the global router's model of M6 over the tiles
---------------------------------------------------------------------

Read at a global route without congestion iterations on the clock-tree
database, the overflow was out of proportion to the demand: M6 was used at 33%
and yet overflowed 83,300 times. The congestion report gave M6 over the tiles a
capacity of 3 tracks a gcell, against 8.9 from its pitch (0.064 um in a
0.57 um gcell). Probes, each a global route with no iterations on the same
database, located the loss. ``scripts/probes/grt_m6_capacity.tcl`` (not part of the
flow) repeats the first five and the fix (PROBE = as_routed, no_pads, no_swires,
no_cells, no_tiles, grt_abstract); the two abstract variants were made from copies of
the tile's LEF in a scratch folder and are not committed. The committed script was run
again for as_routed (1,012,667), no_tiles (1,768,763) and grt_abstract (M6 1,768,763,
M5 413,078), with the same figures; its other settings were not run again:

.. list-table::
   :header-rows: 1

   * - probe
     - M6 original resources
   * - as routed
     - 1,012,667
   * - the grid's 4,397 M6 via pads removed
     - 1,012,667
   * - every special wire removed
     - 1,022,062
   * - standard cells removed
     - 1,012,667
   * - the eight tiles removed
     - 1,768,763
   * - tiles on a copy of the abstract without any obstruction
     - 1,768,763
   * - tiles on a copy without the M5 obstruction (M1 to M4 kept)
     - 1,768,763

The tile's abstract obstructs M1 to M5 over the whole tile. Given that M5
obstruction, the installed global router also takes 43% of M6 away over each
tile, though M6 there is free but for the grid's via stacks, and the detailed
router sees it so. The architecture routes the strip's buses on M6 above the
tiles, so the router was left with a third of the layer that carries them.

Fix (``flow/scripts/top_pre_grt.tcl``, ``top_post_grt.tcl``): for the global
route only, each tile is put on a copy of its abstract without the M5
obstruction (``iqc_tile_grt``, written at run time from the tile's LEF, with
copies of its Liberty views so that the timing engine accepts the swap), and
the same M5 area is blocked by a routing obstruction, which the router applies
to M5 alone. After the route and its repairs the tiles get their own abstract
back and the obstructions are removed, before the database is written. A probe
with this arrangement kept M5 at 413,078 resources (410,742 before) and gave M6
its 1,768,763.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow after 5 / 10 / 15 iterations
     - result
   * - probe ``p8`` (scratch folder)
     - tiles on the global-route abstract, adjustments 0.15 and 0.05
     - 29,147 / 128 / 13
     - 0 overflow after 17 iterations, 728,044 um
   * - ``flow_top_grt_abstract_nolib`` (commit f708781)
     - the same in the flow, in a session without Liberty
     - not counted (reports cleared before they were read)
     - 0 overflow after 17 iterations, 727,451 um; setup -286.9 ps and hold
       -45.6 ps on the global-route estimate

The session without Liberty found no clock nets (GRT-0019: 0 against 366), so
the clock nets were routed as plain nets, after the others. Against the same
database with placement parasitics (setup +0.2 ps), the worst path's launch
clock arrived 66 ps later and its capture clock 41 ps later, and its nets
carried about twice the capacitance (the gradient sum's long buffers 44.7 and
39.4 fF). A trial (``flow_top_grt_stock``, build/exp_grt2, not committed) moved the route
into the stock global-route stage, with the tiles' abstract swapped in its PRE
hook and back in its POST hook, and copies of the tile's Liberty views under the
copy's name so that the timing engine accepts the swap. The clock nets were then
found (GRT-0019: 366) and the route again ended with no overflow after 17
iterations (727,260 um). The stage's repair_design added 284 buffers, and the
stock legalization left 37 of them unplaced (DPL-0036, reach 500 sites and 100
rows). With the tree's reach (``-max_displacement {500 150}``, read in um) all
cells were placed, but the incremental route that follows had not ended after
25 minutes, at the session's end, and the trial was stopped. The committed flow
is therefore the one-pass route without Liberty (commit f708781). Its clock nets
are routed as plain nets, which is listed as open.

Detailed routing from the route without overflow
------------------------------------------------

``flow_top_route_second`` routes in detail the global route of
``flow_top_grt_abstract_nolib`` (commit f708781: zero overflow, clock nets routed
as plain nets), with the stock stage on 13 threads. It completed in 35 minutes,
peak 18 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 9
     - 11
     - 13
     - 16 to 63
   * - violations
     - 16,389
     - 6,401
     - 5,539
     - 978
     - 406
     - 268
     - 129
     - 106
     - 24
     - 2
     - 1

The one violation left (5_route_drc.rpt) is an M2 spacing between net7496 and the
west edge of tile 2's obstruction::

   violation type: Metal Spacing
       srcs: inst:u_tile_2 net:net7496
       bbox = (200.8670, 128.4660) - (200.8800, 128.4840) on Layer M2

Wire length 658,848 um, 397,986 vias; M6 carries 260,009 um and M7 162,339 um.
The first detailed route (above) had 18,818 violations after six iterations.

Fill, the flow's final report (``6_finish.rpt``, both corners in one session, scan_en
free) and the GDS merge with the tile's GDS followed (``do-finish`` and ``do-gds`` of the
stock flow, run directly because its ``finish`` target went back to global routing on
the hook scripts' dates)::

   tns max -55286.61
   worst slack max -315.98
   hold: -61.59 ps, u_reduce.gen_sum[7].part[16] to u_settings.kp[2]/SI
   setup violation count 1040
   max slew violation count 751
   max cap violation count 3
   max fanout violation count 0
