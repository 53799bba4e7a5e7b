# Compute and APB clocks
#
# The two clocks are asynchronous. No clock group is declared: each crossing
# keeps its own bound in crossings.sdc, and any other path between them stays
# timed and shows up.

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]
