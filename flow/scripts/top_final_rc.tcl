# Resistance of the top's M8 and M9 straps for the final report
#
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on that (PSM-0021). The values are the extraction
# rules' for the two layers.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The kit's regular-threshold Liberty, which the swaps in place bring in
# (iqc_read_rvt_liberty, top_eco_procs.tcl)
source $::env(IQC_FLOW)/top_eco_procs.tcl
iqc_read_rvt_liberty
