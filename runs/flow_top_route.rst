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
