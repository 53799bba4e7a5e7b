# Crossings between apb_pclk and clk
#
# Every bound is one clk period, ignoring clock latency. Each synchronizer
# takes at least two edges of its clock, so a held value that arrives within
# the bound is stable before the synchronized request or acknowledge reaches
# the logic that samples it.

set bound 909

# Settings handshake: the request into its synchronizer, and the APB
# registers and command bits, held while the request is up, into the copies.
set settings [get_cells {u_settings.*}]
set_max_delay $bound -ignore_clock_latency -from [get_clocks apb_pclk] -to $settings
# held or synchronized, so no hold check
set_false_path -hold -from [get_clocks apb_pclk] -to $settings

# Memory handshake, APB to clk: the request into its synchronizer, and the
# window address and the request's tag, held while the request is up, into the
# read registers.
set memory_read [get_cells {u_mem_handshake.u_req_sync.meta* u_mem_handshake.tag* read_history* read_pointer* read_slice* u_capture.ram_ce* u_capture.ram_addr* u_capture.read_bank* u_history.ram_ce* u_history.ram_addr*}]
set_max_delay $bound -ignore_clock_latency -from [get_clocks apb_pclk] -to $memory_read
# held or synchronized, so no hold check
set_false_path -hold -from [get_clocks apb_pclk] -to $memory_read

# Memory handshake, clk to APB: the read data, held in its clk register while
# the acknowledge is up, into apb_prdata.
set read_data [get_cells {u_apb_regs.apb_prdata*}]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to $read_data
# held or synchronized, so no hold check
set_false_path -hold -from [get_clocks clk] -to $read_data

# Two-flop synchronizers into the APB domain: both acknowledges and the
# status bits (loaded, capture busy and done, history frozen).
set status [get_cells {u_apb_regs.u_*_sync.meta*}]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to $status
# held or synchronized, so no hold check
set_false_path -hold -from [get_clocks clk] -to $status
