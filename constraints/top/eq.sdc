# Samples to the equalizer, east edge

set outside [at_mean_arrival clk]
set eq [get_ports {eq_valid eq_data[*]}]
set_output_delay {*}$outside -max 365 $eq
set_output_delay {*}$outside -min 0 $eq
