# Probe: clock arrival at the top's port registers, before and after buffer
# chains on the clock tree's long branches (placement estimate)
#
# Run in an ORFS session on a top build folder, for example
#   make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=scripts/probes/clock_branch_trial.tcl R=90
# It reads 5_2_route_drt.odb, estimates every net from its placement, prints
# the mean, earliest and latest clock arrival of the registers next to the
# clk domain's data ports, then gives each clock buffer input further than R
# um from its driver a chain of buffers (top_clock_reach.tcl) and
# prints the same again. The database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
proc port_regs {} {
  set regs {}
  set ins {}
  foreach p [get_ports -filter "direction == input"] { set n [get_full_name $p]; if {![regexp {^(clk|apb_pclk|scan_en|scan_in.*|rst_n|apb_.*)$} $n]} { lappend ins $p } }
  set outs {}
  foreach p [get_ports -filter "direction == output"] { set n [get_full_name $p]; if {![regexp {^(scan_out.*|apb_.*)$} $n]} { lappend outs $p } }
  foreach c [get_fanout -from $ins -endpoints_only -only_cells] { dict set regs [get_full_name $c] 1 }
  foreach c [get_fanin -to $outs -startpoints_only -only_cells] { dict set regs [get_full_name $c] 1 }
  return [dict keys $regs]
}
proc skew_figure {regs when} {
  set arr {}
  foreach r $regs {
    set p [get_pins -quiet $r/CLK]
    if {[llength $p] == 0} continue
    set a [get_property $p arrival_max_rise]
    if {[string is double -strict $a]} { lappend arr [list $a $r] }
  }
  set n [llength $arr]
  set sum 0; foreach e $arr { set sum [expr {$sum + [lindex $e 0]}] }
  set mean [expr {$sum / $n}]
  set s [lsort -real -index 0 $arr]
  puts "$when: $n port registers, mean [format %.1f $mean], min [format %.1f [lindex $s 0 0]] [lindex $s 0 1], max [format %.1f [lindex $s end 0]] [lindex $s end 1]"
  set over 0; foreach e $arr { if {abs([lindex $e 0]-$mean) > 45.45} {incr over} }
  puts "  over 45.45 from mean: $over"
  foreach e [lrange $s end-3 end] { puts "  late [format %.1f [lindex $e 0]] [lindex $e 1]" }
  foreach e [lrange $s 0 2] { puts "  early [format %.1f [lindex $e 0]] [lindex $e 1]" }
}
estimate_parasitics -placement
set regs [port_regs]
skew_figure $regs "placement estimate"
source $::env(IQC_FLOW)/top_paths.tcl
source $::env(IQC_FLOW)/top_clock_reach.tcl
set chains [iqc_reach_far_clock_pins $::env(R) A trial]
estimate_parasitics -placement
skew_figure $regs "after $chains chains"
