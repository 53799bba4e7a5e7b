# Global route of the top, with its residual congestion left to the detailed router
#
# The stock stage routes again after each repair and after power recovery. With
# the strip's overflow those incremental routes either stopped on GRT-0116 or
# left no routes for the parasitic estimate (EST-0005), so the top's stage is
# one route. The tree's repair already met setup and hold with margin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
