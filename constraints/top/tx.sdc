# TX baseband bus, in at the east edge and out at the west edge

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 455 [get_ports {tx_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tx_in[*]}]
set_output_delay {*}$outside -max 455 [get_ports {tx_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tx_out[*]}]
