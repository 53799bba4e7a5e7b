# iqc_top, functional mode: clk at 1.1 GHz, apb_pclk at 100 MHz (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/top/clocks_func.sdc
source constraints/common/environment.sdc
source constraints/top/macros.sdc

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

source constraints/common/ports.sdc
source constraints/top/adc.sdc
source constraints/top/eq.sdc
source constraints/top/tx.sdc
source constraints/top/apb.sdc
source constraints/top/scan_func.sdc
source constraints/top/resets.sdc
source constraints/top/crossings.sdc
