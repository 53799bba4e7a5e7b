# Timing repair once the tree is built
#
# Port budgets count from the tree's mean arrival, so the SDC is read again now
# that the tree exists. That restores the case analysis on scan_en, which is
# lifted once more so that shift paths get hold repair here.

set ::clock_tree_built 1
source $::env(IQC_TILE_SDC)
source $::env(IQC_FLOW)/free_scan_enable.tcl
set_max_transition 60 -clock_path [all_clocks]
set_propagated_clock [all_clocks]

# before repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

# after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
