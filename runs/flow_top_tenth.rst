Top: ECO on the detailed route, clock reach and the scan chains' ends
=====================================================================

This record follows ``runs/flow_top_ninth.rst``. The trials below were run on this
machine in build folders of their own, with the routed tile's views: ``flowR0`` is a
copy of ``flowG2`` (the sign-off layout of the last record) and takes the ECO on its
detailed route; ``flowR1`` starts from ``flowG2``'s synthesis and floorplan and was
placed, clock-treed and routed again with the changes below. Every run used 6 threads
unless said.

The detailed router on a routed database
----------------------------------------

Three probes on ``flowG2``'s detailed route (``5_2_route.odb``), each in a session of
its own with ``detailed_route`` run on the database as read:

.. list-table::
   :header-rows: 1

   * - probe
     - first pass
     - later passes
   * - the database as read
     - 6 violations, none found before 80% of the pass
     - 6 after the second and third passes, and after the fourth (a guides-tiles pass);
       stopped there
   * - the wires of 97 nets (one signal net in 300) taken away
     - 120 violations at 30% of the pass
     - stopped
   * - the same after ``extract_parasitics`` in the same session
     - 867,727 violations at 30% of the pass
     - stopped

So the router keeps the wires it reads and routes again only what lacks them, and more
passes do not clear ``flowG2``'s 6 violations. The extraction, though, leaves the
wires in a form that the router takes for shorts all over the top. The ECO tried in
session 7 (``runs/flow_top_seventh.rst``) extracted in the router's session before its
repair; that is the likeliest cause of the 48,923 violations it met.

ECO on the detailed route
-------------------------

``flow/scripts/top_route_eco.tcl`` is now a stage of its own after the detailed route,
in three sessions (``make top-route`` keeps the router's database as
``5_2_route_drt.odb``):

* extract: the route's parasitics (OpenRCX, the platform's rules), written as
  ``5_2_route.spef``; the database is not written.
* repair: read that SPEF; clock pins far from their buffer get their own chains
  (below); ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``
  (margins of 10 ps, scan flip-flops free to size); the cells that were there before
  are held in place (FIRM) while the legalizer fits the new and resized ones; the
  changed nets get incremental global routes (with the tiles on their global-route
  abstract, as in the global route) and lose their detailed wires.
* route: ``detailed_route`` on that database, at most 20 passes.

Trials on ``flowR0`` (``flowG2``'s route):

.. list-table::
   :header-rows: 1

   * - trial
     - repair
     - legalization
     - nets re-routed
     - router's first pass
   * - extraction in the repair session, every cell free to move
     - 292 buffers for slew, 66 cells resized, 684 hold buffers; setup +0.15 ps, hold
       +10.0 ps on the placement estimate of the changed nets
     - 3,314 cells moved (mean 1.0 um)
     - 7,721
     - 584,026 violations at 30%, 992,553 at 60%; stopped
   * - the same with the cells held
     - the same
     - the 1,582 new and resized cells
     - 3,162
     - 780,193 at 30%; stopped
   * - extraction apart, wires of unchanged nets kept
     - the same, and ``u_settings.loop_on``'s clock through 3 buffers
     - the 1,582 new and resized cells
     - 3,162
     - 28,311; then 10,555, 8,918 and 7,227, each pass taking about 14 minutes;
       stopped

With the extraction apart the router works as it should, but it clears the ECO's
changes far more slowly than it routes the top from the global route (``flowG2``:
16,523, 6,292, 5,875 and 1,173 after the same four passes). So the ECO's route pass
now takes the wires off every signal net and routes the whole top again from its
global routes, the changed nets' new ones included (``IQC_ECO_ROUTE = all``, the
default; ``changed`` keeps the other nets' wires). The cells stay where the first route
had them, so the routes follow the same guides as before but for the changed nets.

Clock pins far from their buffer
--------------------------------

``flow/scripts/top_clock_reach.tcl`` feeds a clock pin that stands further than a
reach (Manhattan) from the buffer driving its net through a chain of buffers of its
own, tapped from that buffer's input net, one buffer beside the old driver and one
more each reach along the path through the strip.

* Register clock pins, after the tree (``IQC_CLOCK_REACH``). At 40 um on ``flowR1``'s
  placement it took 85 pins, most of them east TX column registers 42 to 48 um from
  their leaf buffers, and the tree's hold repair added 3,684 buffers; that run also
  had the scan reorder drawn to each segment's end, and the two were not parted. At
  60 um, with the reorder as before, it took 4 pins (``u_settings.loop_on`` at 122 um
  along the path, two ``u_feeder`` registers and one ``u_reduce``), and the hold repair
  added 2,348 buffers (``flowG2``: 2,435).
* Clock buffer inputs, in the ECO (``IQC_CLOCK_BRANCH_REACH``, 90 um). A probe on
  ``flowG2``'s route with the placement estimate (``scripts/probes/clock_branch_trial.tcl``) put chains on
  the 16 buffer inputs beyond 90 um, all on long branches to leaf buffers in the west
  column and the east end. The latest of 548 port registers (those next to the clk
  domain's data ports; ``signoff`` counts 554) went from 32.0 to 26.7 ps after their
  mean; the TX output registers were the latest before and are not after.

Scan chains' ends
-----------------

The stitch after global placement walked each segment from its tile's pin to the
nearest register, and so ended wherever its registers ran out: on ``flowG2`` chain 0
ended at the north-west corner, about 270 um from its ``scan_out`` buffer, with eight
repair buffers on that net, which fails the floorplan check's chain item (it looks
eight cells deep). The walk is now drawn towards its end: a hop costs its length plus
however much nearer the end it comes, so the registers far from the end are taken
first. The end is the ``scan_out`` buffer, now placed in the strip below its port
(the legalizer moved it there from the die's edge anyway); chain 7's clk segment is
drawn towards the APB registers, whose segment then ends at the buffer. On
``flowR1``'s placement every chain ends at most four buffers from its ``scan_out``
buffer (two chains directly). The reorder after the tree keeps each segment's last
register and is not drawn towards it.

Shift-mode reset
----------------

``flowG2``'s shift-mode hold miss at SS (-24.9 ps) was ``rst_n`` to
``u_reset_sync.meta``. Func mode has no hold check on that path, since ``rst_n`` is
asynchronous and meets only the synchronizer's first stage
(``constraints/top/resets.sdc``); the shift SDC now has the same exception and keeps
the shift budget as the path's setup bound.

Run flowR1
----------

``flowG2``'s synthesis and floorplan, then placement, tree and routes with the stitch
drawn to the chains' ends and the register clock reach at 60 um.

.. list-table::
   :header-rows: 1

   * - stage
     - ``flowR1``
     - ``flowG2``
   * - tree's hold repair
     - 2,348 hold buffers; setup +2.2 ps, hold +9.1 ps (placement estimate)
     - 2,435; -0.1 ps, +9.4 ps
   * - global route
     - no overflow, 680,578 um; setup -176.1 ps, hold -23.7 ps on the route
     - no overflow, 681,570 um; -163.6 ps, -24.4 ps
   * - size pass
     - setup +31.9 ps, hold -22.8 ps
     - +23.4 ps, -24.4 ps
   * - detailed route, 15 passes (6 threads, 86 minutes)
     - 16,888, 6,614, 5,914, 1,148, 617, 464, 395, 310, 266, 245, 105, 59, 15, 15, 5
     - 16,523, 6,292, 5,875, 1,173, 648, 414, 309, 208, 164, 136, 39, 39, 11, 11, 6
   * - timing on the extracted route (ECO's first reading)
     - setup -26.8 ps (TNS -0.16 ns), hold -33.3 ps
     - -51.3 ps (-0.18 ns), -28.2 ps

The ECO on ``flowR1``'s route: 13 clock chains on branches beyond 90 um (26 buffers;
no register pin beyond 60 um was left), 367 slew violations repaired with 277 buffers
and 94 resized cells, no setup violation left after that, and 1,290 hold buffers for
633 endpoints (``flowR0``: 684 for 615, without the branch chains). On the extracted
parasitics, with the changed nets estimated from their placement: setup +24.1 ps,
hold +10.0 ps. 1,687 new and resized cells were legalized around the others; 3,270
nets changed.

The ECO's route of the whole top from the global routes (12 threads, the router's own
database set aside as ``5_2_route_drt.odb``) converged far more slowly than the first
route of the same placement: 27,821, 15,034, 13,980, 8,080, 6,995, 6,300, 5,934, 5,737
and 5,477 violations after its first nine passes (the first route: 16,888 down to 266).
It went on at the lowest priority while the rest below ran and was stopped during its
tenth pass, to free the machine for CI. ``make top-route`` therefore runs the ECO only
with ``IQC_ROUTE_ECO = 1``; it is off by default, and no layout of this record went
through it.

Where the ECO's route fails: its route pass was run again on the same ECO database with
four passes (12 threads; the same 27,821, 15,034, 13,980 and 8,080) so that the router
wrote its markers, and ``scripts/probes/drc_bins.py`` read them. 4,177 of the 8,080 lie
at x = 130 to 150 um (2,953 at 140 to 150 um), at the loop core region's west edge,
and 2,100 more at x = 70 to 120 um; nearly all are in the strip (y = 80 to 100 um), on
M2, M4 and M3 (shorts and end-of-line rules). The first route's leftovers after its
sixth pass stood in the same place (373 of 464 at x = 120 to 160 um). The ECO put
1,449 of its 1,593 new cells in the strip, 592 of them at x = 120 to 200 um and 392 at
x = 280 to 320 um, and raised the strip's fill (``scripts/probes/strip_density.tcl``)
at x = 140 to 150 um from 81% to 88%, at 160 to 190 um from 68-74% to 77-81%, and at
290 to 300 um from 73-74% to 83-84%. So the ECO's cells crowd the rows that were
already the hardest to route; keeping its buffers out of them, or fixing hold before
the route, is the next thing to try.

Run flowR2: flowR1 without the ECO
----------------------------------

``flowR2`` is ``flowR1``'s first detailed route (5 violations after 15 passes) taken on
through fill, the final report and GDS, as the flow does with the ECO off. Its first
whole sign-off run stopped Yosys in six groups (rtl, structure, crossings, equiv,
power, gatesim), and the parasitics group found 10 nets without parasitics: the clock
chains of ``top_clock_reach.tcl`` named each output net as its buffer, so the written
netlist declared a wire and a cell of one name. The script now names the nets
``CELL_net`` (commit 3999fdf); ``flowR2``'s routed database had its 10 nets renamed by
``flow/scripts/net_name_eco.tcl``, which changes nothing else, and was taken through
fill, final report and GDS again. A rebuild names the nets so from the start. The tree
stage alone was run again at commit cb83d7a on ``flowR2``'s placement (``flowR3``): its
``4_cts.odb`` has the same cells, masters and places as ``flowR1``'s (2,348 hold
buffers, the same four register chains and SRAM chains); the route was not rebuilt to
compare.

Sign-off and own checks of flowR2
---------------------------------

``signoff run signoff/iqc_top.toml --record -j 12`` with ``build/flow/iqc_top`` pointing
at ``flowR2`` gives SIGNOFF OPEN with 24 groups passing (``runs/signoff_top.rst`` has
the excerpt; ``flowG2``: 22):

.. list-table::
   :header-rows: 1

   * - group
     - ``flowR2``
     - ``flowG2``
   * - clocks
     - pass
     - ``loop_on``'s clock pin 171.8 ps of slew at TT; port skew 47.4 ps at 26 TX
       registers (45.45 allowed)
   * - drc
     - pass
     - 6 markers (M4 may not bend)
   * - routing
     - 5 violations (1 M2 short, 1 M3 and 3 M6 spacings to VSS)
     - 6
   * - lvs
     - 1 short (net6291 to net8294)
     - 3
   * - slack
     - setup -26.8 ps (13 endpoints), eq_data output setup -31.4 ps (3 of 332), hold
       -0.1 ps at SS, -21.9 ps at TT, -40.0 ps at FF (281); shift the same
     - -51.3 ps (12), -4.5 ps (2), hold -9.3, -17.9 and -28.6 ps (236); shift's
       reset path -24.9 ps at SS
   * - electrical
     - 568 slew pins at SS (175 TT, 145 FF), 1 capacitance pin at 92.3 fF
     - 583 (200, 165), 1 at 95.7 fF
   * - ir
     - VDD 3.36%, VSS 3.85%
     - the same

The flow's own final report (``6_finish.rpt``) reads setup -26.8 ps (TNS -198.7 ps, 15
endpoints), 257 hold and 568 slew misses, no capacitance miss, and 624,948 um of
routed wire.

Own checks, run one by one on ``flowR2``'s final database:

* ``scripts/check_floorplan.tcl`` (top): every item passes, the chain item included
  (it failed on ``flowG2``); 8 chains of 446 or 447 top flops.
* ``scripts/check_chains.tcl`` (top): PASS, 8 chains through all 3,574 scan flops.
* ``make scan-shift-top``: SCAN_SHIFT PASS, 8 chains, 4,816 shift cycles.
* ``make flat-timing``: FLAT TIMING FAIL, func setup -117.3 ps at SS, hold -40.0 ps at
  FF in both modes (``runs/flat_timing.rst``).
* Not run again this session: the tile's checks, the reset-X simulation and the
  must-fail runs (the tile, the RTL and those scripts are unchanged), and
  ``scripts/signoff_all.sh`` as a whole.

The routed picture (``runs/iqc_top_routed.png``, ``make top-image``) and the top's
hand-off views in the build folder (``make top-views``'s recipe) were written again
from ``flowR2``.

Left open
---------

* The ECO on the detailed route is off: its repair works on the extracted route, but
  the route after it does not converge in 15 passes; its violations crowd the strip at
  the loop core region's west edge, where its cells raised the fill from 81% to 88%.
  Fewer hold buffers (a smaller margin, or hold fixed before the route) and keeping
  its cells out of those rows are the next things to try.
* Setup into tile 3's coefficient inputs, the eq_data outputs, hold at FF (281
  endpoints, worst from tile 6's ``grd_adapt``), 568 slew pins and one capacitance pin.
* 5 router violations beside the VSS straps' via stacks, one of them an LVS short.
* IR, unchanged.
* The scan reorder drawn to each segment's end and the 40 um register reach were tried
  only together (3,684 hold buffers); each was not tried alone.
* ``make signoff`` was not run on the current defaults.
