# Resistance of the top's M8 and M9 straps for the final report
#
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on that (PSM-0021). The values are the extraction
# rules' for the two layers.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The hold ECO on the detailed route (top_holdswap_eco.tcl) swaps cells to
# the kit's regular-threshold variants, whose Liberty the flow's corners do
# not list: read them at each corner when the design has any
if {[llength [get_lib_cells -quiet */*_ASAP7_75t_R]] == 0} {
  set iqc_rvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
      set iqc_rvt 1
      break
    }
  }
  if {$iqc_rvt} {
    foreach lib $::env(IQC_RVT_SLOW_LIBS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(IQC_RVT_FAST_LIBS) {
      read_liberty -corner fast $lib
    }
  }
}
