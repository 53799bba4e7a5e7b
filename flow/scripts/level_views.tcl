# Timing view and abstract of a hardened level, for one corner
#
# Each corner gets a session of its own: with several corners loaded,
# write_timing_model gives every view the slow clock-to-output.

set corner $::env(CORNER_NAME)
set results $::env(RESULTS)
set views $::env(VIEWS)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "iqc_tile"}]
set libs [dict get {slow SS typical TT fast FF} $corner]

# regular threshold too, for the top's hold ECO; the kit's later fast-corner
# copy of one regular-threshold library is left out
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_${libs}_nldm_2*.lib*]] {
    if {![string match *_250407.lib* $lib]} {
      read_liberty $lib
    }
  }
}

# the top also needs its tiles' and SRAMs' views of this corner
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}

# the routed level with its extracted parasitics once it exists, else the placed one
set routed [file exists $results/6_final.odb]
if {$routed} {
  read_db $results/6_final.odb
  set ::clock_tree_built 1
} else {
  read_db $results/3_place.odb
}

set ::iqc_timing_view 1
read_sdc constraints/${level}_func.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# the model must not carry the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
