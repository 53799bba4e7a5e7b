# Top pins by edge

source $::env(IQC_FLOW)/top_geometry.tcl

# West edge: ADC samples at the strip's mouth, the TX output just below
set adc [concat [port_bits adc_valid] [port_bits adc_data*]]
place_pin_group $adc west M4 [expr {$strip_middle - 12.0}] [expr {$strip_middle + 12.0}]
place_pin_group [port_bits tx_out*] west M4 [expr {$strip_middle - 36.0}] [expr {$strip_middle - 14.0}]

# East edge: equalizer samples at the strip's end, the TX input on M6 above
# it, where the bus starts its run west over the north row
set eq [concat [port_bits eq_valid] [port_bits eq_data*]]
place_pin_group $eq east M4 [expr {$strip_middle - 15.0}] [expr {$strip_middle + 15.0}]
place_pin_group [port_bits tx_in*] east M6 [expr {$strip_y1 + 1.0}] [expr {$strip_y1 + 21.0}]

# North edge: APB over the west column, clk and rst_n over the centre channel
set apb [port_bits apb_*]
place_pin_group $apb north M7 [expr {$core_x0 + 2.0}] [expr {$row_x0 - 4.0}]
place_pin_group {clk rst_n} north M7 [expr {$centre_channel_x - 0.3}] [expr {$centre_channel_x + 0.3}]

# South edge: scan ports under the centre channel
set scan [concat [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
place_pin_group $scan south M7 [expr {$centre_channel_x - 3.0}] [expr {$centre_channel_x + 3.0}]

utl::info FLW 921 "Placed [llength [[ord::get_db_block] getBTerms]] top pins."
