# Compute reset
#
# rst_n is asynchronous to clk and enters through the two-stage reset
# synchronizer only. Its way to the first stage is bounded to one clk period.

set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_reset_sync.meta*}]
# the synchronizer absorbs metastability, so no hold check
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_reset_sync.meta*}]
