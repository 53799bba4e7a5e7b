# Compute reset

# rst_n is asynchronous to clk and reaches only the first stage of its
# two-stage synchronizer, so its way there is bounded to one clk period
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_reset_sync.meta*}]
# the synchronizer absorbs metastability, so no hold check
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_reset_sync.meta*}]
