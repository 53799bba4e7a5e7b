# Scan shift clocks
#
# Both clocks come from the tester at the same 10 ns period and phase, and the
# chains cross from one domain to the other through lockup latches, so they
# are timed together here.

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]
