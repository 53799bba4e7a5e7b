# iqc_top, scan shift: both clocks at 100 MHz (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/top/clocks_shift.sdc
source constraints/common/environment.sdc
source constraints/top/macros.sdc

# the chains shift in this mode
set_case_analysis 1 [get_ports scan_en]

source constraints/common/ports.sdc
source constraints/top/shift_ports.sdc
# rst_n is asynchronous to clk in this mode too: bounded to the first stage of
# its synchronizer, with no hold check, as in func mode
source constraints/top/resets.sdc
source constraints/top/crossings_shift.sdc
