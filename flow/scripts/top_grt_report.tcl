# Timing of the top on its global route
#
# Reads the database that top_global_route.tcl wrote, with Liberty, the SDC
# and the clock tree propagated, and estimates parasitics from the stored
# route guides. scan_en is left free as in the rest of the flow, so the hold
# figure includes shift paths.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 4_cts.sdc

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
