# Probe: the SRAMs' paths in the routed top's timing, with their library figures
#
# Run as an ORFS step in a top build folder (RUN_SCRIPT) once the top is
# finished: reads 6_final.odb with its SPEF, and reports, for the history RAM,
# the worst setup path from its clock pin (clock to rd_out) at SS and the worst
# hold path into its wd_in pins (the library's hold time) at FF, and for each
# SRAM its clock arrival. Used for runs/flow_top_eighth.rst and review row
# R13. Not part of the flow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
report_checks -path_delay max -corner slow -from [get_pins u_history.u_ram.u_ram/clk] -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -to [get_pins u_history.u_ram.u_ram/wd_in*] -format full_clock_expanded -digits 1
foreach name {u_history.u_ram.u_ram u_capture.u_ram_0.u_ram u_capture.u_ram_1.u_ram} {
  puts "ARRIVAL $name [get_property [get_pins $name/clk] arrival_max_rise]"
}
