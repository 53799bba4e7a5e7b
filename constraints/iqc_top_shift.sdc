# iqc_top, scan shift: both clocks at 100 MHz (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/top/clocks_shift.sdc
source constraints/common/environment.sdc
source constraints/top/macros.sdc

# the chains shift in this mode
set_case_analysis 1 [get_ports scan_en]

source constraints/common/ports.sdc
source constraints/top/shift_ports.sdc
source constraints/top/crossings_shift.sdc

# rst_n is asynchronous to clk in this mode too and reaches only the first
# stage of its synchronizer, which absorbs metastability (resets.sdc): no
# hold check. Its setup bound stays the shift budget of shift_ports.sdc.
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_reset_sync.meta*}]
