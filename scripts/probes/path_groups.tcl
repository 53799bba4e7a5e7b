# Probe: failing endpoints of the top grouped by the registers at both ends
#
# Loads a stage's database and SDC with the flow's libraries, annotates the
# SPEF given, frees scan_en as the flow does, and counts the failing setup
# and hold endpoints by start and end group (the instance name up to its
# second level), with the worst slack of each. Used for
# runs/flow_top_fifth.rst. Not part of the flow; run through ORFS:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/iqc_top/config.mk WORK_HOME=build/flow/iqc_top \
#     PROBE_STAGE=5_1_grt PROBE_SPEF=.../5_1_grt_route_slow.spef \
#     run RUN_SCRIPT=$PWD/scripts/probes/path_groups.tcl

foreach name {PROBE_STAGE PROBE_SPEF} {
  if {![info exists ::env($name)]} { error "set $name" }
}
if {![file exists $::env(PROBE_SPEF)]} { error "missing $::env(PROBE_SPEF)" }
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_STAGE).odb $::env(PROBE_STAGE).sdc
source $::env(IQC_FLOW)/free_scan_enable.tcl
read_spef -corner slow $::env(PROBE_SPEF)
set_propagated_clock [all_clocks]

proc group_of {name} {
  set parts [split [lindex [split $name /] 0] .]
  set group [regsub {\[.*} [lindex $parts 0] {}]
  if {[llength $parts] > 1} {
    append group . [regsub {\[.*|\$.*} [lindex $parts 1] {}]
  }
  return $group
}

report_worst_slack -max
report_worst_slack -min
foreach kind {max min} {
  array unset count
  array unset worst
  set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts "$kind: [llength $paths] failing endpoints"
  foreach path $paths {
    set key "[group_of [get_full_name [get_property $path startpoint]]] -> [group_of [get_full_name [get_property $path endpoint]]]"
    set slack [get_property $path slack]
    if {![info exists count($key)]} {
      set count($key) 0
      set worst($key) $slack
    }
    incr count($key)
    if {$slack < $worst($key)} {
      set worst($key) $slack
    }
  }
  foreach key [lsort [array names count]] {
    puts [format "%s %8.1f %6d  %s" $kind $worst($key) $count($key) $key]
  }
}
