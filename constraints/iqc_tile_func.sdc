# iqc_tile, functional mode at 1.1 GHz (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/tile/clocks_func.sdc
source constraints/common/environment.sdc

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

source constraints/common/ports.sdc
source constraints/tile/loop_edge.sdc
source constraints/tile/neighbour.sdc
source constraints/tile/scan_func.sdc
