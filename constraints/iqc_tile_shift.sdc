# iqc_tile, scan shift at 100 MHz (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/tile/clocks_shift.sdc
source constraints/common/environment.sdc

# the chains shift in this mode
set_case_analysis 1 [get_ports scan_en]

source constraints/common/ports.sdc
source constraints/tile/shift_ports.sdc
