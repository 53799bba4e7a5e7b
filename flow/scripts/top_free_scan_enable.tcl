# Top: scan_en free as at the tile, without its setup check
#
# Both modes hold scan_en constant (func at 0, shift at 1), so its setup
# against clk is no path of either. Timed at 364 ps of input delay over its
# 7,162 pins, it headed every repair before routing and stalled the repair
# after the tree (runs/flow_top_sixth.rst). Hold on scan_en stays timed.

source $::env(IQC_FLOW)/free_scan_enable.tcl
set_false_path -setup -from [get_ports scan_en]
