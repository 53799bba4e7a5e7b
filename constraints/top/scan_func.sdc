# Scan ports, quiet in this mode but still bounded

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 364 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 364 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
