# Port drivers and loads

# The timing views of a hardened block are written without the driver on its
# clock port, because write_timing_model would add that cell to every arc.
if {[info exists ::iqc_timing_view] && $::iqc_timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
