# Global route of the top in one pass
#
# The stock stage routes again after each repair and after power recovery. With
# the strip's overflow those incremental routes either stopped on GRT-0116 or
# left no routes for the parasitic estimate (EST-0005), so the top's stage is
# one route. The tree's repair already met setup and hold.
#
# PRE_GLOBAL_ROUTE_TCL (top_pre_grt.tcl) gives the tiles their global-route
# abstract, and they get their own back right after the route. The timing
# engine cannot follow that swap (it stopped on a segmentation fault in
# dbStaCbk::inDbInstSwapMasterBefore), so this session reads no Liberty and
# no SDC; flow/scripts/top_grt_report.tcl times the result in a session of its
# own.

source $::env(SCRIPTS_DIR)/util.tcl

log_cmd read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
iqc_restore_tile_abstract

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
