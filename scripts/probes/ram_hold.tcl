# Probe: hold at FF on the top's global route, and the SRAMs' clock arrival
#
# Run as an ORFS step in a top build folder (RUN_SCRIPT) after the global
# route's route pass: reads 5_1_grt.odb with the route's SPEF for each corner,
# lists the worst 400 hold endpoints at FF, prints each SRAM's clock arrival and
# the hold path through the history RAM's wd_in[231]. Used for
# runs/flow_top_eighth.rst. Not part of the flow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_1_grt_route_$corner.spef
}
report_checks -path_delay min -corner fast -group_path_count 400 -endpoint_path_count 1 -format end -unique_paths_to_endpoint
foreach name {u_history.u_ram.u_ram u_capture.u_ram_0.u_ram u_capture.u_ram_1.u_ram} {
  puts "ARRIVAL $name [get_property [get_pins $name/clk] arrival_max_rise]"
}
report_checks -path_delay min -corner fast -through [get_pins u_history.u_ram.u_ram/wd_in[231]] -format full_clock_expanded -digits 1
