# Scan shift: every port gets 40% of the 10 ns period on each side

set compute [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# rst_n is asynchronous (resets.sdc) and has no input delay, as in func mode
set compute_inputs [get_ports {adc_valid adc_data[*] tx_in[*] scan_en scan_in[*]}]
set compute_outputs [get_ports {eq_valid eq_data[*] tx_out[*] scan_out[*]}]
set_input_delay {*}$compute -max 4000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 4000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs
