# Top: scan_en free as at the tile, and not timed for setup in the flow
#
# free_scan_enable.tcl lifts the case analysis on scan_en so that its net is
# buffered and the shift paths get hold repair. At the top its setup against
# clk (364 ps of input delay, 7,162 pins on its net) failed at every stage
# (-8.6 ns unbuffered at the floorplan, -66 ps after placement, -223 ps after
# the tree) and headed every repair: the timing-driven placement weighted the
# scan_en paths, and the repair after the tree stalled on an ICG's SE pin with
# 2,871 endpoints left (runs/flow_top_sixth.rst).
# No mode times that path: func holds scan_en at 0 and shift holds it at 1
# (constraints/iqc_top_func.sdc and iqc_top_shift.sdc), so the scan_en
# transition between shift and capture is never a clk setup check at sign-off
# either; the scan shift simulation toggles it between cycles of the shift
# clock. Hold on scan_en stays timed.

source $::env(IQC_FLOW)/free_scan_enable.tcl
set_false_path -setup -from [get_ports scan_en]
