# Crossings in scan shift
#
# Both clocks run from the tester at one phase here, so the functional
# crossings would be timed as synchronous paths across two trees some 250 ps
# apart. While scan_en is 1 every scan register takes SI, so no D input of a
# crossing endpoint is captured in this mode. Those D inputs keep the
# one-period bound of the functional mode and have no hold check. Their SI
# inputs, the shift path itself, stay fully timed.

set bound 909

proc data_inputs {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

# APB to clk: settings copies, memory request and window address
set apb_to_clk [data_inputs [get_cells {u_settings.* u_mem_handshake.u_req_sync.meta* u_mem_handshake.tag* read_history* read_pointer* read_slice* u_capture.ram_ce* u_capture.ram_addr* u_capture.read_bank* u_history.ram_ce* u_history.ram_addr*}]]
set_max_delay $bound -ignore_clock_latency -from [get_clocks apb_pclk] -to $apb_to_clk
# not captured while scan_en is 1, so no hold check
set_false_path -hold -from [get_clocks apb_pclk] -to $apb_to_clk

# clk to APB: read data and status synchronizers
set clk_to_apb [data_inputs [get_cells {u_apb_regs.apb_prdata* u_apb_regs.u_*_sync.meta*}]]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to $clk_to_apb
# not captured while scan_en is 1, so no hold check
set_false_path -hold -from [get_clocks clk] -to $clk_to_apb
