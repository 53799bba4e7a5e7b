# Loop edge: every port here meets a register beside its pin
#
# The top's share of each cycle follows from the wire between the strip
# register and the pin (doc/plan.rst, Floorplan and outline budget).

set outside [at_mean_arrival clk]

# sample feeder and reset register beside the tile
set feeder [get_ports {smp_valid smp_data[*] rst_n}]
set_input_delay {*}$outside -max 250 $feeder
set_input_delay {*}$outside -min 0 $feeder

# broadcast from the strip centre
set broadcast [get_ports {phs_lane[*] tap_coef[*] cfg_qam16 cfg_adapt}]
set_input_delay {*}$outside -max 350 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# pair reduction beside the tile pair
set gather [get_ports {grd_valid grd_adapt grd_terms[*] grd_perr[*]}]
set_output_delay {*}$outside -max 400 $gather
set_output_delay {*}$outside -min 0 $gather

# output collector at the east edge
set collect [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max 450 $collect
set_output_delay {*}$outside -min 0 $collect
