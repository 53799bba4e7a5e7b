# Global route of the top: route, repair on the route, legalize, route again
#
# The stock stage repairs and then routes the changed nets incrementally. At the
# top those incremental routes either stopped on GRT-0116, left no routes for
# the parasitic estimate (EST-0005), or had not ended after 25 minutes once the
# legalizer had moved the repair's buffers; and with the parasitics taken from
# the route, repair_design routes each net it changes again and got through
# about 1,000 of 29,000 nets a minute. So the top's stage runs in two sessions
# of this script:
#
#   IQC_GRT_PASS = repair: route 4_cts.odb and write the route's parasitics as
#     SPEF; then repair slew, capacitance, setup and hold with every net
#     annotated from that SPEF and the nets that the repair changes estimated
#     from their placement; legalize, and write 5_1_grt_repair.odb (placement
#     only; its routes are not kept);
#   IQC_GRT_PASS = final: route 5_1_grt_repair.odb from scratch and write
#     5_1_grt.odb, timed on that route.
#
# PRE_GLOBAL_ROUTE_TCL (top_pre_grt.tcl) gives the tiles their global-route
# abstract, and they get their own back before the database is written. This
# session reads Liberty and the SDC, and the hook reads Liberty copies of the
# tile's views under the global-route master's name, so that the timing engine
# follows the swap and the router knows the clock nets.

source $::env(SCRIPTS_DIR)/load.tcl

set pass $::env(IQC_GRT_PASS)
switch $pass {
  repair { load_design 4_cts.odb 4_cts.sdc }
  final { load_design 5_1_grt_repair.odb 5_1_grt_repair.sdc }
  default { utl::error FLW 988 "IQC_GRT_PASS is $pass, not repair or final." }
}

set ::iqc_grt_liberty 1
source $::env(FASTROUTE_TCL)
# Here only, not in FASTROUTE_TCL, which global placement reads too. Once the
# router took the clock nets as clock nets, 50 of overflow was left after 30
# iterations with the settings of FASTROUTE_TCL (M2 19, M4 6, M5 1, M6 21,
# M7 3), all across the strip at the loop core region's west edge (x = 135 to
# 138 um), and M4 and M5 at 0.08 alone hardly changed that (224 congested
# gcells at the tenth iteration, against 232). M6 and M7 carry no cell pins and
# keep all their tracks, M4 and M5 most, and M2 and M3 a little more than the
# placer's 0.15.
set_global_routing_layer_adjustment M2-M3 0.12
set_global_routing_layer_adjustment M4-M5 0.08
set_global_routing_layer_adjustment M6-M7 0.0
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$pass.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# timing on the route; scan_en is left free as in the rest of the flow, so the
# hold figure includes shift paths
proc iqc_report_route_timing {when} {
  puts "Timing $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

set_propagated_clock [all_clocks]
set route_spef $::env(RESULTS_DIR)/5_1_grt_$pass.spef
estimate_parasitics -global_routing -spef_file $route_spef
iqc_report_route_timing "on the global route"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_clock_skew -setup

if {$pass eq "repair"} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # the route's parasitics on every net; nets that the repair changes fall
  # back to the placement estimate
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $route_spef
  }
  iqc_report_route_timing "with the route's parasitics read back"
  repair_design_helper
  repair_timing_helper
  # the same reach as after the tree: the east TX column's rows end far
  # above the strip
  detailed_placement -max_displacement {500 150}
  check_placement -verbose
  iqc_restore_tile_abstract
  global_connect
  estimate_parasitics -placement
  iqc_report_route_timing "after repair, placement estimate"
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repair.sdc
} else {
  iqc_restore_tile_abstract
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
