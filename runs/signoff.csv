name,figure,value
iqc_tile,bench_loop_latency_cycles,15
iqc_tile,bench_symbols_per_cycle,8
iqc_tile,cell_area_um2,3743.21
iqc_tile,core_area_um2,6010.23
iqc_tile,die_area_um2,6350.35
iqc_tile,excepted_endpoints,0
iqc_tile,exceptions,2
iqc_tile,hold_slack_ns,0.007069
iqc_tile,period_ns,0.909
iqc_tile,power_mw,19.0961
iqc_tile,setup_slack_ns,0.010262
iqc_tile,synth_cells,29137
iqc_tile,timed_endpoints,8216
iqc_tile,wire_length_um,116106
