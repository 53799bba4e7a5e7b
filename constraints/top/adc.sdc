# ADC samples from the resampler, west edge

set outside [at_mean_arrival clk]
set adc [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$outside -max 410 $adc
set_input_delay {*}$outside -min 0 $adc
