name,figure,value
iqc_tile,bench_loop_latency_cycles,16
iqc_tile,bench_symbols_per_cycle,8
iqc_tile,cell_area_um2,3743.21
iqc_tile,core_area_um2,6010.23
iqc_tile,die_area_um2,6350.35
iqc_tile,excepted_endpoints,0
iqc_tile,exceptions,2
iqc_tile,hold_slack_ns,0.007069
iqc_tile,period_ns,0.909
iqc_tile,power_mw,19.0863
iqc_tile,setup_slack_ns,0.010262
iqc_tile,synth_cells,29137
iqc_tile,timed_endpoints,8216
iqc_tile,wire_length_um,116106
iqc_top,bench_loop_latency_cycles,16
iqc_top,bench_symbols_per_cycle,8
iqc_top,cell_area_um2,3616.39
iqc_top,core_area_um2,65078.9
iqc_top,die_area_um2,66252.6
iqc_top,excepted_endpoints,1076
iqc_top,exceptions,18
iqc_top,hold_slack_ns,0.00453
iqc_top,max_delays_ns,0.909
iqc_top,period_ns,0.909
iqc_top,power_mw,201.133
iqc_top,setup_slack_ns,0.015409
iqc_top,synth_cells,21362
iqc_top,timed_endpoints,20086
iqc_top,wire_length_um,600070
