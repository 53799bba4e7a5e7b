# Scan ports, quiet in this mode but still bounded

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 364 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 364 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Chain 7 ends in the APB registers (flow/scripts/top_scan_stitch.tcl), so
# its scan_out is timed against apb_pclk, at the same share of the period.
set apb_outside [at_mean_arrival apb_pclk]
set_output_delay {*}$apb_outside -max 364 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Chain 7 enters the APB registers from its lockup latch on clk. scan_en is
# 0 in this mode, so no register takes that SI; the path still keeps a bound
# of one clk period, as every crossing in crossings.sdc does. The latch is
# added by the flow after global placement, so it exists only from then on.
set lockup [get_cells -quiet {scan_lockup_*}]
if {[llength $lockup] > 0} {
  set_max_delay 909 -ignore_clock_latency -from $lockup -to [get_clocks apb_pclk]
  # a static path in this mode, so no hold check
  set_false_path -hold -from $lockup -to [get_clocks apb_pclk]
}
