run,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,core area um2,cells
flow_first_synthesis_tile,0214423,iqc_tile,synthesis,not run,not run,not run,not run,not run,,36769
flow_first_synthesis_top,0214423,iqc_top,synthesis,not run,not run,not run,not run,not run,,23257
flow_tile_placed,08d2db7,iqc_tile,detailed placement,5.9,0,not run,not run,not run,6010,29185
flow_top_exceptions,0214423,iqc_top,detailed placement,-3548.8,-1041209,not run,not run,not run,62778,
flow_top_scan_enable,08d2db7,iqc_top,detailed placement,-718.6,-61488,not run,not run,not run,62778,
flow_top_strip,08d2db7,iqc_top,detailed placement,-744.7,-16313,not run,not run,not run,62778,
flow_top_region,08d2db7,iqc_top,global placement (diverged),not run,not run,not run,not run,not run,62778,
flow_top_wide_strip,08d2db7,iqc_top,detailed placement,-110.0,-10730,not run,not run,not run,64338,
flow_top_placed,58b3f20,iqc_top,detailed placement,-407.8,-34593,not run,not run,not run,62872,22986
flow_top_reduce_shift,7265be5,iqc_top,detailed placement,-109.6,-6953,not run,not run,not run,62872,24183
flow_top_density,7265be5,iqc_top,detailed placement,-139.7,-5237,not run,not run,not run,62872,
flow_top_strip_keepout,77eb1b7,iqc_top,detailed placement,-7.3,-43.9,not run,not run,not run,63818,22527
flow_top_region_blockages,77eb1b7,iqc_top,global placement (diverged),not run,not run,not run,not run,not run,63818,
flow_top_region_legalize,77eb1b7,iqc_top,detailed placement (failed),not run,not run,not run,not run,not run,63818,
flow_top_region_release,77eb1b7,iqc_top,detailed placement,-8.2,-19.3,not run,not run,not run,63818,23285
flow_top_region_gains,77eb1b7,iqc_top,detailed placement,-39.2,-590.1,not run,not run,not run,63818,23495
flow_top_outline,6b2132b,iqc_top,detailed placement,30.2,0,not run,not run,not run,63818,22930
flow_top_region_steps,6b2132b,iqc_top,detailed placement,-106.5,-2243.4,not run,not run,not run,63818,23120
flow_tile_cts,9605ccb without SETUP_SLACK_MARGIN,iqc_tile,clock tree,3.9,0,10.0,not run,not run,6010,30083
flow_tile_routed_first,9605ccb without SETUP_SLACK_MARGIN,iqc_tile,GDS,-9.8,-27.8,6.4,0,0,6010,30099
flow_tile_routed_setup_margin,9605ccb,iqc_tile,GDS,7.4,0,3.4,0,0,6010,30100
flow_tile_routed,5c4a03a,iqc_tile,GDS,10.3,0,7.1,0,0,6010,30482
flow_top_outline_views,6b2132b,iqc_top,detailed placement,29.2,0,not run,not run,not run,63818,22944
signoff_tile_whole,0ce313c,iqc_tile,whole sign-off (SIGNOFF PASS),10.3,0,7.1,0,0,6010,29137 synthesized
flow_top_strip756,bc4551b,iqc_top,global placement (diverged),not run,not run,not run,not run,not run,63045,
flow_top_cts_leaf,bc4551b,iqc_top,clock tree (hold repair out of buffers),not run,not run,-36.9,not run,not run,63818,
flow_top_cts_above,bc4551b,iqc_top,clock tree (legalization failed),not run,not run,not run,not run,not run,63818,
flow_top_cts_early,bc4551b,iqc_top,clock tree (legalization failed),not run,not run,not run,not run,not run,63818,
flow_top_cts,795c0dc,iqc_top,clock tree,2.1,0,17.5,not run,not run,63818,
flow_top_grt_first,795c0dc,iqc_top,global route (stopped at 10 of 30 overflow iterations),not run,not run,not run,18491,not run,63818,
flow_top_grt_pads,251eeb4,iqc_top,global route (stopped at 20 of 30 overflow iterations),0.3,0,6.4,12938,not run,63818,
flow_top_settings_region,251eeb4,iqc_top,clock tree,-91.5,-3449,not run,not run,not run,63818,
flow_top_strip1188,251eeb4,iqc_top,global placement (diverged),not run,not run,not run,not run,not run,64592,
flow_top_grt_adjust,251eeb4,iqc_top,global route (stopped at 12 of 30 overflow iterations),not run,not run,not run,14977,not run,63818,
flow_top_route_first,204d464,iqc_top,detailed route (stopped at iteration 6 with 18818 violations),-853.9 (global-route estimate),-565026,-209.4,8262,18818,63818,
flow_top_grt_abstract_nolib,f708781,iqc_top,global route (one pass without Liberty),-286.9 (global-route estimate),-32922,-45.6,0,not run,63818,
flow_top_grt_stock,f708781 + trial hooks (not committed),iqc_top,global route repairs (stopped in the incremental route),not read,not read,not read,0,not run,63818,
flow_top_route_second,f708781,iqc_top,GDS (detailed route with 1 violation; flow report with scan_en free),-316.0,-55287,-61.6,0,1,63818,
signoff_top_partial,f708781,iqc_top,timing and layout groups on the routed top,-316.0,-45870 (SS func),-62.2,0,1 (plus 8 shorts),63818,
signoff_top_whole1,3466c00 (layout of f708781),iqc_top,whole sign-off (SIGNOFF FAIL; no --record),-316.0,-45870 (SS func),-62.2,0,"1 spacing, 8 shorts; drc 3625 V6",63818,
flow2_top_edge_rows,work tree of fc5b87e without the V6 pitch and with the edge cut between the tiles only,iqc_top,global route (30 iterations; repair stopped),-500.2 (global route),-78617,-129.0 (global route),50,not run,63818,
flow3_top_core_rows,work tree of fc5b87e with the loop core region sized on the strip's rows (not kept),iqc_top,global route (stopped at the tenth iteration; 2791 congested gcells),-108.1 (after the tree),-6884,6.3 (after the tree),not finished,not run,63818,
flow4_top_m45,work tree of fc5b87e with the edge cut between the tiles only and M4-M5 at 0.08 in the global route,iqc_top,global route (repair stopped on the SPEF file name),-551.6 (global route),-232046,-149.1 (global route),56,not run,63818,
flow5_top_grt_repair,c35f3f0,iqc_top,global route and repair (incremental route stopped after 30 minutes),-552.2 (global route); -0.9 after repair (estimate),-37137 (global route),-98.7 (global route); +10.0 after repair,12,not run,63818,
flow6_top_second_route,6789bff passes on flow5's tree database,iqc_top,second global route (stopped at the tenth iteration; 6031 congested gcells),-438.8 (estimate after legalization),not read,-2.8 (estimate after legalization),not finished,not run,63818,
signoff_top_whole2,6789bff (layout of f708781),iqc_top,whole sign-off with --record (SIGNOFF FAIL),-316.0,-45870 (SS func),-62.2,0,"1 spacing, 8 shorts; drc 3625 V6",63818,
flow5_keep,19f55b8 (84f49cf with the 50 iterations that 19f55b8 commits),iqc_top,global route (no repair; 43 minutes on 4 threads),-287.0 (global route),-28772,-88.0 (global route),0,not run,63818,
flow5_keep_drt,19f55b8,iqc_top,detailed route (stopped in the sixth pass; 7080 violations after the fifth),-287.0 (global route),-28772,-88.0 (global route),0,7080 (after the fifth pass),63818,
flow7_m8_trial,19f55b8 settings with MAX_ROUTING_LAYER = M8 (trial; M8 is for power by the specification),iqc_top,global route (11 minutes on 3 threads),-145.2 (global route),-5151,-47.3 (global route),0,not run,63818,
flowD_strip_channels,19f55b8 settings with 2.7 um channels along the strip (trial; die 185.76 um high),iqc_top,global placement (GPL-0305 in five variants),not reached,not reached,not reached,not reached,not run,,
flowF_lower_adjustments,19f55b8 settings with M2-M5 adjustment 0.15 (trial),iqc_top,detailed route (five passes; 4200 violations),-500.2 (global route),-49877,-105.0 (global route),0,4200 (router; after five passes),63818,
release_stage1,7a4834b (fresh clone; make tile-routed-views top-grt on 4 threads),iqc_top,global route (same as flow5_keep),-287.0 (global route),-28772,-88.0 (global route),0,not run,63818,
flow5_drt_capped,19f55b8 flow settings (DETAILED_ROUTE_END_ITERATION = 8 on the command line),iqc_top,GDS (detailed route cut at nine passes),-392.2 (final report and sign-off SS),-77696,-97.2 (sign-off TT and FF),0,"4877 router violations, 594 deck markers, 163 LVS shorts",63818,
signoff_top_flow5,96372af (layout of flow5_drt_capped),iqc_top,whole sign-off with --record (SIGNOFF FAIL),-392.2,-66450 (SS func),-97.2,0,"4877 router violations; drc 594; lvs 163 shorts",63818,
flowM,2e93fba,iqc_top,global route (detailed route stopped in its fourth pass at 22999 violations),-405.3 (global route),-357692,-50.9 (global route),33,not run,63818,
flowMg,2e93fba (flowM's global route taken to GDS without a detailed route),iqc_top,signoff --only grid drc macros power ir,not run,not run,not run,33,"0 judged deck markers on 141 windows; power and ir could not run (no routed net)",63818,
flowS,92a67d6 (size pass on flowM's global route),iqc_top,global route with the size pass; one detailed-route pass,-0.05 (global route; func with scan_en at 0),-0.05,-51.9 (global route),33,39717 router violations after the first pass,63818,
flowS3,92a67d6 with an incremental global route around the size pass (not kept),iqc_top,one detailed-route pass,not run,not run,not run,not run,83346 router violations after the first pass,63818,
signoff_flowS_ir,0ec8cb3 (flowS after one detailed-route pass; signoff --only power ir -D stage=5_2_route),iqc_top,power and ir groups,not run,not run,not run,33,"39717 router violations; IR VDD 3.59% VSS 3.84%; 203.3 mW",63818,
flowT,92a67d6 (flowS's sized global route; detailed route capped at 12 passes; stopped),iqc_top,detailed route stopped after two passes,-0.05 (global route with the size pass),-0.05,-51.9 (global route),33,"44075, 32306, 31494 router violations after passes 0 to 2",63818,
flowV,8e6b3ea with the scan flip-flops free in the repair after the tree (copy of the scripts; flowM's placement),iqc_top,clock tree,-115.36 (placement estimate),-175273,6.31,not run,not run,63818,
flowV2,flowV with scan_en's setup false path in the repair after the tree (flowM's placement),iqc_top,clock tree,-73.19 (placement estimate),-853.6,6.31,not run,not run,63818,
flowX,d367cc1 (9.72 um strip),iqc_top,global route with the size pass; detailed route stopped after three passes,-383.6 (global route); -7.35 after the size pass,-30859 (global route); -12.58 after the size pass,-68.5 (global route),0 (33 iterations),"39748, 29227, 29008 router violations after passes 0 to 2",63818,
flowY,f275f9d (11.88 um strip; die 362.988 x 182.52 um),iqc_top,GDS (detailed route capped at 15 passes),-81.6 (final; +3.22 after the global route's size pass),-2915 (final),-61.6 (sign-off at FF),0 (14 iterations),"173 router violations; 18 judged deck markers; 21 LVS shorts",65079,
signoff_flowY,f275f9d (layout of flowY; scripts/signoff_all.sh),iqc_top,whole signoff run and own checks,-81.6 (SS),-2522 (SS; 92 endpoints),-61.6 (FF),0,"173 router violations; 18 deck markers; 21 LVS shorts; IR VDD 3.36% VSS 3.84%; 200.96 mW",65079,
flowZ,f275f9d with IQC_GRT_REPAIR=1 on flowY's route (not kept),iqc_top,repair and second global route,-449.6 (second global route),-15832,-21.3 (second global route),0 (27 iterations),not run,65079,
flowY2,f275f9d with a hold repair inside the route pass (build/s11 copy; not kept),iqc_top,global route with hold repair and the size pass; detailed route stopped after eight passes,-159.5 (route after hold repair); +3.22 after the size pass,-5534 (route after hold repair),-15.8 (global route),0 (14 iterations),"23341, 12013, 11587, 5480, 4225, 3679, 3387, 3190 router violations after passes 0 to 7 (stopped)",65079,
flowY3,f275f9d with IQC_LOOP_CORE_FILL=0.70 (not adopted),iqc_top,global route with the size pass,-69.9 (global route); +1.03 after the size pass,-994 (global route); 0 after the size pass,-35.9 (global route),0 (14 iterations),not run,65079,
flowY3_route,f275f9d with IQC_LOOP_CORE_FILL=0.70 (flowY3's global route),iqc_top,detailed route stopped after four passes,not run,not run,not run,0 (14 iterations),"16790, 6672, 6035, 1697 router violations after passes 0 to 3 (stopped)",65079,
flowH,2b74993 (loop core 70%; scan_en tree by location),iqc_top,GDS (detailed route capped at 26 passes),-104.9 (final); -113.0 on the global route and +5.54 after the size pass,-1611 (final),-60.2 (global route),0 (18 iterations),"16651 after pass 0; 161 after pass 16; 179 after pass 24; 713 after the last pass",65079,
flowE,f275f9d (flowY's detailed route) with a timing ECO read back from the routed database (not kept),iqc_top,ECO repair and a new detailed route stopped in its first pass,-81.6 before; +5.0 after repair (changed nets on their placement estimate),-2915 before,-64.2 before; +5.0 after repair,559 (50 iterations; 4850 nets without wires),"813089 (full legalization) and 688847 (overlapping cells only) part way through the first pass (stopped)",65079,
flowI,2b74993 with the ECO in the detailed route's session (not kept),iqc_top,five detailed-route passes; ECO; detailed route stopped after three more passes,-101.2 after five passes; +11.6 after repair (placement estimate for changed nets),-1478 after five passes,-54.4 after five passes; +5.0 after repair,0 (18 iterations),"830 after five passes; 48923, 27071, 23983 after the passes after the ECO (stopped)",65079,
flowJ,c1b4d47 (SRAM clock chains by launch registers and rows; scan_en repeaters; size pass with 80 ps margin and driver upsizing to 250 ps),iqc_top,detailed route stopped after six passes,-55.3 on the global route; +81.0 after the size pass,-1210 (global route),-33.5 (global route),0 (17 iterations),"28670, 15533, 14329, 10345, 9813, 9528 after passes 0 to 5 (stopped; 8834 in the strip at x = 140 to 160 um)",65079,
flowJh,c1b4d47 with HOLD_SLACK_MARGIN=40 (not kept),iqc_top,clock tree step failed (RSZ-0060 after 5272 hold buffers),not run,not run,not run,not run,not run,65079,
flowK,c1b4d47 with a second global route of flowJ's sized database (not kept),iqc_top,global route,-622.3 (global route),-35935 (global route),-624.6 (global route),58 (50 iterations; 700097 um),not run,65079,
flowP,c1b4d47 with buffers before the clock gates (not kept),iqc_top,clock tree (no buffer added),+78.3 (placement estimate),not read,-51.3 before the tree's repair,not run,not run,65079,
flowL,c2249d5 (flowJ's placement and tree; size pass with the 80 ps margin only),iqc_top,GDS (detailed route capped at 15 passes),-38.1 (final); -55.3 on the global route and +80.0 after the size pass,-768 (final; 40 endpoints),-33.5 (global route),0 (17 iterations),"17337 after pass 0; 459 after pass 8; 200 after the last (196 in the strip at x = 140 to 160 um)",65079,
signoff_flowL,c2249d5 and the net-name ECO (layout of flowL; signoff --record and scripts/signoff_all.sh at d11646e),iqc_top,whole signoff run and own checks,-38.1 (SS),-765 (SS; 39 endpoints),-48.4 (SS); -31.6 (FF),0,"200 router violations; 22 deck markers; 24 LVS shorts; IR VDD 3.36% VSS 3.84%; 200.89 mW",65079,
make_signoff_d29a5c1_tile,d29a5c1 (make signoff NUM_CORES=8 on a clean clone),iqc_tile,GDS and views; whole signoff run (SIGNOFF PASS),+10.3 (SS),0,+7.1,0,0 router violations,6010,
make_signoff_d29a5c1_top,d29a5c1 (make signoff NUM_CORES=8 on a clean clone; final netlist and DEF identical to flowL's),iqc_top,GDS and views; whole signoff run (SIGNOFF OPEN) and own checks,-38.1 (SS),-768 (final; 40 endpoints),-48.4 (SS); -31.6 (FF),0 (17 iterations),"200 router violations; 22 deck markers; 24 LVS shorts; flat timing -39.6 setup and -31.4 hold",65079,
flowQ,be05e20 scripts with IQC_SCAN_SKEW_COST=2 and IQC_SCAN_SKEW_ALLOWANCE=10 (flowL's placement; not kept),iqc_top,clock tree,+55.8 (placement estimate after repair),not read,+9.0 after repair (930 endpoints repaired; 2311 hold buffers),not run,not run,65079,
flowO,be05e20 scripts with IQC_SCAN_SKEW_COST=2 and IQC_SCAN_SKEW_ALLOWANCE=-15 (flowL's placement; not kept),iqc_top,global route with the size pass,-72.8 (global route); +80.0 after the size pass,-1761 (global route),-64.5 (global route),0,not run,65079,
flowO2,be05e20 scripts with IQC_SCAN_SKEW_COST=2 and IQC_SCAN_SKEW_ALLOWANCE=-30 (flowL's placement; same walk as flowO),iqc_top,clock tree,+5.4 (placement estimate after repair),not read,+9.0 after repair (694 endpoints repaired; 1995 hold buffers),not run,not run,65079,
flowG,be05e20 with IQC_SCAN_SKEW_COST=2 and IQC_SPLIT_TILE_NETS=1 (flowL's placement; not taken on),iqc_top,global route with the size pass,-99.2 (global route); +80.1 after the size pass,-4325 (global route),-27.6 (global route),0,not run,65079,
flowG2,be05e20 with IQC_LOOP_CORE_FILL=0.60 IQC_SCAN_SKEW_COST=2 IQC_SPLIT_TILE_NETS=1 (from flowL's synthesis; the defaults since),iqc_top,GDS (detailed route capped at 15 passes),-51.3 (final); -163.6 on the global route and +23.4 after the size pass,-179 (final; 12 endpoints),-24.4 (global route),0 (13 iterations),"16523 after pass 0; 164 after pass 8; 6 after the last (all at x = 141.8 to 142.0 um)",65079,
signoff_flowG2,layout of flowG2 (signoff --record -j 12),iqc_top,whole signoff run,-51.3 (SS),-179 (SS; 12 endpoints),-9.3 (SS); -28.6 (FF),0,"6 router violations; 6 deck markers; 3 LVS shorts; IR VDD 3.36% VSS 3.85%; 202.06 mW",65079,
flowG3,f085c0b with IQC_GRT_REPAIR passes (repair and second global route) and a size pass after them (not kept),iqc_top,global route with repair and the size pass,-92.9 (second global route); +3.4 after the size pass,-593 (second global route),-24.3 (after the size pass),0,not run,65079,
flowG4,beaadcb with IQC_GRT_SLEW_TARGET=250 on flowG2 tree (not kept),iqc_top,global route with the size pass and driver upsizing,+23.4 after the size pass,0 after the size pass,-24.5 (after the size pass),0,not run,65079,
flowG5,02de851 with IQC_SCAN_SKEW_COST=0 and IQC_SPLIT_TILE_NETS=0 on flowG2 placement (trial),iqc_top,global route with the size pass,-82.2 (global route); +65.0 after the size pass,-100 (global route),-17.4 (global route),0 (15 iterations),not run,65079,
flowR0,flowG2's route with trial versions of the ECO before deee724 (extraction in the repair session; then apart; not kept),iqc_top,ECO on the detailed route (stopped),-51.3 on the extracted route; +0.15 after the ECO's repair (placement estimate of changed nets),-179 (extracted route),-28.2 (extracted route); +10.0 after the repair,not run,"584,026 / 780,193 at 30% of the first ECO pass with the extraction in the session; 28,311 then 10,555, 8,918, 7,227 with it apart (stopped)",65079,
flowR1,3b7f51e and 3347b23 from flowG2's floorplan (stitch drawn to the chain ends; register clock reach 60 um),iqc_top,detailed route (15 passes); ECO with IQC_ECO_ROUTE=all after it (not converged),-26.8 (extracted route); +24.1 after the ECO's repair (placement estimate of changed nets),-159 (extracted route),-33.3 (extracted route); +10.0 after the ECO's repair,0 (global route),"5 router violations; ECO route 27,821 ... 5,477 after nine passes",65079,
flowR2,"flowR1's first detailed route taken through fill, final report and GDS with the defaults of 3999fdf (ECO off; its 10 clock chain nets renamed by net_name_eco.tcl)",iqc_top,GDS,-26.8 (SS; flow's final report),-199 (SS; 15 endpoints),-33.3 (flow's final report),0,5 router violations,65079,
signoff_flowR2,layout of flowR2 (signoff --record -j 12),iqc_top,whole signoff run,-26.8 (SS); output -31.4 (SS),-162 (SS; 13 endpoints),-0.1 (SS); -40.0 (FF),0,"5 router violations; 0 deck markers; 1 LVS short; IR VDD 3.36% VSS 3.85%; 202.16 mW",65079,
make_signoff_2d15cfb_tile,2d15cfb (make signoff NUM_CORES=6 on a clean clone; final netlist and DEF identical to the tile build under the sign-off layout),iqc_tile,GDS and views; whole signoff run (SIGNOFF PASS),+10.3 (SS),0,+7.1,0,0 router violations,6010,
make_signoff_2d15cfb_top,"2d15cfb (make signoff NUM_CORES=6 on a clean clone; placement identical to flowR1's, global route with the same figures, clock-reach nets named apart)",iqc_top,GDS and views; whole signoff run (SIGNOFF FAIL: drc) and own checks,-28.7 (SS),-173 (final; 12 endpoints at sign-off),-36.2 (FF),0,"35 router violations; 3 deck markers; 8 LVS shorts; flat timing -126.2 setup and -36.2 hold",65079,
flowS1,"flowR2's route with the ECO of ba205f2 (no clock reach, margins 0/0/2 ps, footprint-matched setup repair, HB*xp67 for hold; ECO route keeping the other nets' wires)",iqc_top,ECO route (stopped after 4 passes),-26.8 on the extracted route; +3.8 after the repair (placement estimate of changed nets),-199 (extracted route),-33.3 (extracted route); +2.0 after the repair,not run,"15,538, 5,911, 5,099, 3,938 (stopped)",65079,
flowS2,flowS1's repair with the ECO route of the whole top from the global routes,iqc_top,ECO route (stopped in the fifth pass),as flowS1,as flowS1,as flowS1,not run,"22,465, 10,778, 9,913, 5,042 (stopped)",65079,
flowC4,"flowR2's placement; tree stage with IQC_HOLD_CELLS = HB*xp67_ASAP7_75t_* (ab890f0)",iqc_top,detailed route (15 passes); fill and GDS,+2.19 after the tree; -193.1 on the global route; +31.0 after the size pass,-1082 (global route before the size pass),+8.86 after the tree; -19.9 after the size pass,0,52 router violations after 15 passes (50 at x = 130 to 150 um),65079,
flowC4e,"flowC4's route with the ECO of flowS1 (IQC_HOLD_CELLS = HB*xp67_ASAP7_75t_*, ECO route keeping the other nets' wires)",iqc_top,ECO route (stopped after 5 passes),-36.2 on the extracted route; +7.5 after the repair (placement estimate of changed nets),not read,-30.1 (extracted route); +2.0 after the repair,not run,"15,780, 5,160, 4,465, 3,133, 2,745 (stopped)",65079,
flowR2d,"flowR2's route with the violations' ECO of 2e4ede3 (first form, one session; the 6 nets of its 5 violations ripped, 10 passes, 6 threads), then the setup swaps (98 cells to SLVT), fill, final report and GDS",iqc_top,GDS; whole signoff run with --out (not recorded),+8.2 (SS; extracted route and sign-off),0 (setup),-40.0 (FF; sign-off),0,"2 router violations (175, 22, 18, 11, 11, 4, 4, 2, 2, 2, 2); LVS passes; deck passes",65079,
flowR2h,"flowR2's route with the violations' ECO taking every net with a wire within 1.0 um of a violation on its layer (303 nets), 6 threads",iqc_top,ECO route (stopped after 5 passes),as flowR2,as flowR2,as flowR2,0,"5,252, 1,466, 1,226, 516, 369 (stopped)",65079,
flowR2e,"flowR2d's route with the second round of the violations' ECO (4 cells moved by up to 2.4 um, 10 nets), then the slew swaps (201 drivers to SLVT), fill, final report and GDS (2e4ede3 stages run one by one); sign-off layout",iqc_top,GDS and views; whole signoff run with --record (SIGNOFF OPEN: ir slack electrical) and own checks,+8.2 (SS),0 (setup),-40.0 (FF; 281 endpoints),0,"0 router violations (143, 39, 25, 23, 23, 1, 1, 0); LVS and deck pass; 430 slew pins; flat timing -72.0 setup and -40.1 hold",65079,
flowT,"flowR2's placement and tree; global route with the hold repair of 2e4ede3 on the route's parasitics (IQC_GRT_HOLD_MARGIN = 15, IQC_HOLD_CELLS = HB*xp67_ASAP7_75t_L: 610 cells), size pass, detailed route (6 threads, 15 passes), swaps, one round of the violations' ECO",iqc_top,violations' ECO round 1 (stopped there),-38.6 on the extracted route; +1.7 after the swaps,-200 (extracted route before the swaps),-17.2 (flow's fast corner; 3 endpoints),0,"129 router violations after 15 passes (all at x = 130 to 150 um); 73 after one round of the ECO",65079,
flowT2,"flowT's first round of the violations' ECO (73 violations) through a second round, moving cells within 1.0 um (69 cells, 189 nets) and then on the named nets alone (64 nets), 6 threads",iqc_top,violations' ECO round 2 (stopped by DRT-1231 both times),as flowT,as flowT,as flowT,0,"4,993 and 2,908 at 90% of the second pass (move 1.0); 1,969 and 1,425 (named nets alone); both stopped by DRT-1231 at u_tap_acc.tap_coef[85]/SE",65079,
flowR2u,"flowR2e's routed database through top_route_eco.tcl with setup and hold repairs held off (slew repair: 264 buffers, 57 resized, 703 nets rerouted; IQC_ECO_ROUTE = changed), 6 threads",iqc_top,ECO route (stopped after 8 passes),as flowR2e,as flowR2e,as flowR2e,0,"17,824, 5,073, 4,382, 3,060, 2,635, 2,269, 1,969, 1,876 (stopped)",65079,
flowR2b,"flowR2e's routed database through the net-splitting slew ECO of 02a7d3e (3 nets, 11 buffers, 14 nets rerouted), one round of the violations' ECO, the VT ECO (no swap), fill, final report and GDS; sign-off layout",iqc_top,GDS and views; whole signoff run with --record (SIGNOFF OPEN: ir slack electrical) and own checks,+8.2 (SS),0 (setup),-39.9 (FF; 281 endpoints),0,"0 router violations (split route 324, 134, 91, 64, 64, 1, 1, 1, 1, 1; round 49, 5, 3, 3, 0); LVS and deck pass; 333 slew pins at SS (65 TT, 34 FF)",65079,
flowR2k,"flowR2e's routed database through the hold ECO (flow/scripts/top_hold_eco.tcl, no keep-out box, margin 8 ps: 398 delay cells, 796 nets rerouted), route pass of the violations' ECO (6 threads, 10 passes), then a second route pass (stopped)",iqc_top,ECO route (218 violations left),+8.2 (placement estimate of changed nets),0,-8.0 (flow's corners; placement estimate of changed nets),0,"3,838, 1,193, 984, 630, 566, 480, 354, 311, 267, 218 (all at x = 130 to 150 um); second pass 218, 218, 218 (stopped)",65079,
flowR2bk,"flowR2b's routed database through the hold ECO of 7807502 (margin 8 ps, keep-out box x 120-160 y 80-100 um: 315 delay cells, 630 nets rerouted), the VT ECO (no swap), fill, final report and GDS; sign-off layout",iqc_top,GDS and views; whole signoff run with --record (SIGNOFF OPEN: ir slack electrical) and own checks,+8.2 (SS),0 (setup),-41.3 (FF; 77 endpoints; flowR2b 281),0,"0 router violations (1,035, 261, 238, 29, 20, 20, 2, 1, 1, 0); LVS and deck pass; 337 slew pins at SS (66 TT, 35 FF); flat timing -71.1 setup and -41.3 hold (80)",65079,
flowR2bx,"flowR2bk's routed database through the slew ECO of f44bc47 with every driver sized (1 net split by 3 buffers, 140 drivers sized, 357 nets rerouted), route pass (8 threads, 10 passes), then one round of the violations' ECO (stopped)",iqc_top,ECO route (151 violations left; not kept),+15.2 (placement estimate of changed nets),0,-34.5 (flow's fast corner),0,"7,842, 1,625, 1,244, 623, 385, 276, 228, 205, 192, 152 (151 left, all at x = 130 to 150 um); round 1: 3,003, 738, 318, 281, 343, 265 (stopped)",65079,
flowR2bh,"flowR2bk's routed database through the hold ECO with delay cells beyond the keep-out box's edges (trial option of f44bc47: 89 cells, 178 nets rerouted, each into the box), route pass (8 threads, stopped)",iqc_top,ECO route (stopped in the first pass; not kept),+8.2 (placement estimate of changed nets),0,+1.8 (flow's fast corner; placement estimate of changed nets),0,"23,092 at 70% of the first pass (stopped)",65079,
flowR2bs,"flowR2bk's routed database through the slew ECO of f44bc47 with at most 30 drivers (1 net split by 3 buffers, 18 BUFx2 after flip-flops, 12 cells sized, 64 nets rerouted), its route (8 threads), the VT ECO (1 driver), fill, final report and GDS; sign-off layout",iqc_top,GDS and views; whole signoff run with --record (SIGNOFF OPEN: ir slack electrical) and own checks,+9.6 (SS),0 (setup),-42.0 (FF; 81 endpoints; flowR2bk 77),0,"0 router violations (2,245, 285, 220, 24, 15, 15, 0); LVS and deck pass; 260 slew pins at SS (53 TT, 27 FF), no capacitance pin; flat timing -71.6 setup and -42.0 hold (81)",65079,
flowR2bs2,"flowR2bs's routed database through a second step of the slew ECO (30 drivers: 23 BUFx2 after flip-flops, 7 cells sized; 60 nets rerouted), its route (6 threads), the VT ECO (1 driver), fill, final report and GDS; sign-off layout",iqc_top,GDS and views; whole signoff run with --record (SIGNOFF OPEN: ir slack electrical) and own checks,+10.9 (SS),0 (setup),-42.5 (FF; 85 endpoints; flowR2bs 81),0,"0 router violations (877, 100, 84, 13, 13, 0); LVS and deck pass; 182 slew pins at SS (44 TT, 26 FF); flat timing -74.0 setup (6) and -42.5 hold (85)",65079,
make_signoff_f29316b,"make signoff NUM_CORES=6 on a clean clone of f29316b: tile to GDS and views, top through its detailed route and the first round of the violations' ECO; stopped after 4 h 20 min",iqc_top,violations' ECO round 1 (stopped; no GDS),not run,not run,not run,0,"top route 16,754 ... 35, 35 (15 passes, capped); round 1: 384, 128, 78, 77 (fifth pass stopped at 40%)",65079,
flowR2bw,"flowR2bs2's routed database through the first form of the swaps in place (data paths only: 351 cells, 123 of them to hold buffers), route pass (8 threads, stopped for flowR2bz)",iqc_top,ECO route (stopped in its second pass; not kept),+19.8 (flow's slow corner),0,-32.7 (flow's fast corner; 32 endpoints),0,7 after the first pass (stopped),65079,
flowR2bz,"flowR2bs2's routed database through the swaps in place of f63f089 (the accumulators' gated branch: 44 clock cells to RVT; then 222 cells, 68 to hold buffers), route pass (8 threads), fill, final report and GDS",iqc_top,GDS; signoff --only slack electrical,+17.7 (SS),0 (setup),-39.4 (FF; 16 endpoints; TT 7; SS 1),0,"0 router violations (7, 4, 4, 0); 182 slew pins at SS (44 TT, 26 FF)",65079,
flowR2bt,"flowR2bs2's routed database through the tiles' clock ECO of f63f089 (three BUFx12 before the clock pins of u_tile_1 and u_tile_6; route 6 threads), then the swaps in place (44 clock cells and 201 cells, 68 to hold buffers; route 8 threads), fill, final report and GDS (the GDS merge again with the RVT LEF); sign-off layout",iqc_top,GDS and views; whole signoff run with --record (SIGNOFF OPEN: ir slack electrical) and own checks,+17.7 (SS),0 (setup),-16.7 (FF; 5 endpoints; TT 1; SS 1; flowR2bs2 85),0,"0 router violations (clock chain 22, 0; swaps 4, 4, 4, 0); LVS and deck pass; 182 slew pins at SS (44 TT, 26 FF); flat timing -74.0 setup (6) and -16.7 hold (6)",65079,
flowR2bca,"flowR2bs2's routed database with clkbuf_4_3__f_clk_regs and its dummy load moved to the centroid of its leaves (probe script, not committed), route pass (6 threads, stopped)",iqc_top,ECO route (stopped in its first pass; not kept),not read,not read,not read,0,53 at 60% of the first pass (stopped),65079,
flowR2b3,"flowR2bs2's routed database through a third step of the slew ECO (29 drivers sized, 58 nets; route 6 threads), the VT ECO (3 drivers), the tiles' clock ECO and the swaps in place of f63f089 (44 clock cells and 204 cells, 69 to hold buffers), each route at 6 threads, fill, final report and GDS; sign-off layout",iqc_top,GDS and views; whole signoff run with --record (SIGNOFF OPEN: ir slack electrical) and own checks,+17.6 (SS),0 (setup),-16.7 (FF; 5 endpoints; TT 1; SS 1; flowR2bt 5),0,"0 router violations (slew step 1,377, 112, 83, 44, 42, 38, 38, 0; clock chain 22, 0; swaps 4, 4, 4, 0); LVS and deck pass; 146 slew pins at SS (38 TT, 20 FF)",65079,
flowW_tile,"make tile-routed-views NUM_CORES=8 at 00e339a (tile inputs of 6926703) on a new machine, then signoff run signoff/iqc_tile.toml -j 4",iqc_tile,"GDS and views; whole signoff run (SIGNOFF PASS, 27 checks)",+10.3,0,+7.1,0,"0 (route), deck passes",6010,
flowW,"make top-grt NUM_CORES=10, then make top-final NUM_CORES=12, on a new machine at 00e339a (the handshakes' tag; flow inputs unchanged through cfe4818): synthesis, floorplan, placement, tree, global route and size pass, detailed route",iqc_top,detailed route (stopped in its 14th pass; no GDS),+80.2 after the global route's size pass (-84.8 before it),0.0,-26.9 (global route estimate),0,"detailed route 17,254, 6,145, 5,596, 1,168, 723, 551, 429, 350, 278, 180, 133, 92, 38 after 13 passes (the 13th 66 minutes, mostly on one thread); stopped in the 14th",,"21,357 synthesized (3,584 flops)"
flowW2,"flowW's global route at 00e339a, make top-route NUM_CORES=12 IQC_POST_ROUTE_ECO=0 again on the same machine (the same 17,254 and 6,145 violations after passes 0 and 1); paused in pass 2 and ended once flowX's route was ahead",iqc_top,detailed route (stopped in pass 2; not kept),+80.2 after the global route's size pass,0.0,-26.9 (global route estimate),0,"17,254, 6,145 after passes 0 and 1",65079,
flowX,"flowW's synthesis (00e339a) with the loop core region at 55% (IQC_LOOP_CORE_FILL=0.55, committed in aeb3675): make top-cts and top-grt at 3 threads, top-route at 14 threads with IQC_POST_ROUTE_ECO=0, top-final at 4 threads",iqc_top,GDS and views; whole signoff run with --record (SIGNOFF FAIL: routing drc lvs slack electrical; open: ir) and own checks,-29.9 (SS output setup; -24.8 register setup),-115.4 (flat timing func SS),-15.0 (FF; 41 endpoints; TT 3),0,"3 router violations after 15 passes (17,332 ... 52, 52, 4, 4, 3); 2 shorts to VDD; 211 slew pins at SS, 1 capacitance pin; flat timing -24.8 setup (12) and -15.7 hold (43)",65079,"21,357 synthesized; 26,394 placed"
flowXe,"flowX's route through the first round of the violations' ECO (make top-route IQC_POST_ROUTE_ECO=1 IQC_DRC_ECO_ROUNDS=2 with the cell ECOs off, 14 threads; the second round stopped at 18, 1, 26), then the threshold-voltage ECO's extract and swap passes (83 cells to SLVT for setup, 70 slew drivers) and make top-final at 14 threads; sign-off layout",iqc_top,GDS and views; whole signoff run with --record and own checks,+4.9 (SS),0 (setup),-15.0 (FF; 41 endpoints; TT 3),0,"1 router violation (first ECO round 71, 15, 13, 7, 7, 3, 3, 2, 2; report 1); 1 short to VDD; 161 slew pins at SS (22 TT, 7 FF), 1 capacitance pin",65079,"26,394 placed"
flowY,"2a9a00b (RTL with the kept memory acknowledge) with aeb3675's flow settings: make top-synth and top-grt at 12 threads, make top-final at 14 threads into the post-route ECOs, stopped in the eighth pass of the first round of the violations' ECO (193, 20, 17, 16, 16, 7, 7) before it wrote anything",iqc_top,detailed route (the router's own database kept),+80.2 after the global route's size pass,0.0,-26.5 (global route estimate),0,"7 router violations after 15 passes (17,228, 6,449, 5,943, 974, 501, 378, 339, 224, 206, 156, 55, 34, 23, 23, 7), all at x = 136.0 to 136.8 um by the M5 VDD strap",65079,"21,362 synthesized"
flowYe,"flowY's detailed route through the threshold-voltage ECO's extract and swap passes (224 cells to SLVT for setup, 64 slew drivers; 14 threads) and make top-final NUM_CORES=14 IQC_POST_ROUTE_ECO=0; sign-off layout",iqc_top,GDS and views; whole signoff run with --record and own checks,+4.2 (flow final report; sign-off SS setup met),0 (setup),"-34.8 (FF; 433 endpoints; TT 104, SS 3)",0,"7 router violations (4 shorts, 3 spacings); 143 slew pins at SS (4 TT, 17 FF), 1 capacitance pin; clock port skew 60.1 ps (34 registers) and clock slew 69.0 ps at TT; flat timing setup +4.2, hold -37.7 (416)",65079,"26,938 placed"
flowAA_tile,"fa0e745 (tile inputs of 6926703): make tile-routed-views NUM_CORES=8 from an empty build folder on a new machine, then signoff run signoff/iqc_tile.toml --record -j 3 (again -j 4 after make handoff streamed the GDS again)",iqc_tile,"GDS and views; whole signoff run (SIGNOFF PASS, 26 checks, twice)",+10.3,0,+7.1,0,"0 (route), deck passes",6010,
flowAA,"fa0e745 (strip straps at M5 offset 0.540 um in u_tile_6's pin gaps; the tree's far buffers on chains of their own): make top-synth and top-grt at 12 threads, make top-final at 14 threads through the detailed route",iqc_top,detailed route,+80.1 after the global route's size pass (-228.5 on the route),0.0,-25.9 (global route estimate),0 (9 extra iterations),"8 router violations after 15 passes (17,123, 7,014, 6,354, 1,508, 815, 406, 315, 237, 126, 112, 57, 50, 43, 43, 8), all spacings to the straps' via stacks, no short",65079,"20,673 logic cells synthesized"
flowAAe,"flowAA's detailed route through the post-route stages of 7bf2e5b at 14 threads: the violations' ECO (one round: 193, 21, 23, 17, 17, 0 after a DRT-1231 retry), 493 delay cells, threshold-voltage swaps (87 for setup, 91 slew drivers), one split step, the tiles' clock chain, swaps in place (328 cells, 42 clock cells to RVT), a last delay-cell stage (2 cells); the stages from the split step on resumed from the database saved after the swaps; sign-off layout",iqc_top,GDS and views; whole signoff run with --record and own checks,+16.0 (sign-off SS); +14.8 (flow final report),0 (setup),"-27.1 (FF; 1 endpoint; TT -0.8 over 1, SS -4.8 over 1)",0,"0 router violations; routing, LVS, deck and clocks pass; 85 slew pins at SS (4 TT, 1 FF), 1 capacitance pin (23.09 fF against 23.04); flat timing setup +17.3, hold -27.1 (1)",65079,"27,485 placed"
flowAB,"flowAA's detailed route through the post-route stages of edc92de at 12 threads, in three steps by hand with make's stage macros: the violations' ECO (one round: 172, 21, 23, 17, 17, 0 after a DRT-1231 retry), 493 delay cells at their pins, threshold-voltage swaps (87 for setup, 77 slew drivers), one split step, the tiles' clock chain, swaps in place (301 cells, 42 clock cells to RVT), a last delay-cell stage (12 cells, two of them for the keep-out box's hold misses); sign-off layout",iqc_top,GDS and views; whole signoff run with --record and own checks,+15.4 (sign-off SS); +14.66 (flow final report),0 (setup),"+4.5 (sign-off FF; TT +15.1, SS +25.1)",0,"0 router violations; routing, LVS, deck and clocks pass; 75 slew pins at SS (4 TT, 1 FF), no capacitance pin; flat timing setup +15.4, hold -0.1 (1)",65079,"27,496 placed"
