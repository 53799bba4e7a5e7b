# SRAM derate
#
# The fakeram macros have a typical view only, so their delays carry 10% on
# each side at every corner in place of the cells' 5%.

set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
