# Top: slew ECO on the detailed route by splitting the widest nets and
# sizing the drivers of a few others
#
# Most pins over the slew limit on the route stand on a few nets of many
# loads, each driven from one end of a long row of loads on M2 and M3 (on
# flowR2e's route 95 of the 430 pins at SS were loads of two nets of 56 and
# 66 pins). This stage reads 5_2_route.odb and its extracted parasitics
# (5_2_route.spef, from the threshold-voltage ECO's extract pass), and for
# each signal net that has a pin over the slew limit and at least
# IQC_SPLIT_ECO_FANOUT loads, sorts the loads by x, cuts them into groups of at
# most IQC_SPLIT_ECO_GROUP and gives each group a buffer (IQC_SPLIT_ECO_CELL)
# at its centre, fed from the net's driver. The drivers of up to
# IQC_SIZE_ECO_DRIVERS other nets over the limit get a stronger cell (a
# flip-flop a buffer after it). Only the new and sized cells are legalized,
# every other cell keeping its place; the changed nets get global routes of
# their own and no detailed wires, and the wires of every other net stay as
# routed. Writes 5_2_drc_eco.odb, which the
# violations' ECO's route pass (top_drc_eco.tcl, IQC_DRC_ECO_PASS = route)
# then routes, as with its own rip pass: few nets changed converge there
# (runs/flow_top_twelfth.rst), where a repair of every slew net did not.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IQC_FLOW)/top_paths.tcl
source $::env(IQC_FLOW)/top_eco_procs.tcl

iqc_load_extracted_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(IQC_SPLIT_ECO_FANOUT)
set group_size $::env(IQC_SPLIT_ECO_GROUP)
set cell [iqc_lib_cell $::env(IQC_SPLIT_ECO_CELL) IQC_SPLIT_ECO_CELL 1015]

puts "Before the split"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set slew_before [sta::max_slew_violation_count]

# the nets to split: a driver over the slew limit and enough loads
set nets {}
dict for {name -} [iqc_slew_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    if {[llength [$net getITerms]] - 1 >= $fanout && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
utl::info FLW 1016 "[llength $nets] nets over the slew limit with $fanout loads or more to split."

# the global router learns the changed nets, on the tiles' global-route
# abstract as in the global route
set ::iqc_grt_liberty 1
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set changed {}
set buffers {}
set count 0

# The other nets over the limit get a stronger driver of the same kind and
# threshold voltage: the weakest that brings every pin of the net
# IQC_SIZE_ECO_MARGIN (ps) under the limit, or else the strongest tried, as
# long as the cell's pins keep IQC_SIZE_ECO_SETUP (ps) of setup slack (or
# what they had) and its inputs' nets stay under the limit. This is judged on
# the extracted parasitics, since the driver's nets are routed again much as
# they were.
proc iqc_pin_slews {nets} {
  set slews {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} {
        lappend slews $slew
      }
    }
  }
  return $slews
}

proc iqc_nets_slew {nets} {
  return [tcl::mathfunc::max 0.0 {*}[iqc_pin_slews $nets]]
}

proc iqc_cell_setup {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set keepout [iqc_eco_keepout]
set limit_ps [sta::max_slew_check_limit]
if {$limit_ps <= 0} {
  utl::error FLW 1028 "No slew limit to size the drivers against."
}
set target_ps [expr {$limit_ps - $::env(IQC_SIZE_ECO_MARGIN)}]
set setup_ps $::env(IQC_SIZE_ECO_SETUP)

# The drivers in falling order of their nets' pins over the limit, at most
# IQC_SIZE_ECO_DRIVERS of them: each sized driver's nets are routed again
# across the strip, and the router clears a few tens of such nets but not
# hundreds (runs/flow_top_fourteenth.rst). Drivers in the keep-out box, of
# split nets or of no sizable kind are left as they are.
set ranked {}
set boxed 0
dict for {name -} [iqc_slew_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> kind drive vt]} {
    continue
  }
  lassign [$inst getLocation] ix iy
  if {[iqc_in_box $keepout $ix $iy]} {
    incr boxed
    continue
  }
  set out_nets [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  set split 0
  foreach net $out_nets {
    if {[lsearch -exact $nets [$block findNet [get_full_name $net]]] >= 0} {
      set split 1
    }
  }
  set over 0
  foreach slew [iqc_pin_slews $out_nets] {
    if {$slew > $limit_ps} {
      incr over
    }
  }
  if {!$split} {
    lappend ranked [list $over $name $master $kind $drive $vt]
  }
}
set ranked [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {$::env(IQC_SIZE_ECO_DRIVERS) - 1}]]

set sized {}
set short 0
foreach entry $ranked {
  lassign $entry - name master kind drive vt
  set inst [$block findInst $name]
  lassign [$inst getLocation] ix iy
  set driver [get_cells [$inst getName]]
  set out_nets [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  set in_nets [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  # a cell of several inputs (a flip-flop) gets a buffer at its output
  # instead, so that only the driven net and the new one are routed again
  if {[llength $in_nets] > 1} {
    set out_net [lindex $out_nets 0]
    set made [insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_$vt] 0] -net $out_net \
      -location [list [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]] \
      -buffer_name size_eco_[llength $sized] -net_name size_eco_net_[llength $sized]]
    if {$made eq ""} {
      utl::error FLW 1029 "insert_buffer made no buffer after [$inst getName]."
    }
    set driver $made
    set inst [sta::sta_to_db_inst $made]
    set kind BUF
    set drive 2
    set master BUFx2_ASAP7_75t_$vt
    set in_nets [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    set out_nets [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  }
  set candidates {}
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    if {[regexp "^${kind}x(\\d+)\[a-z\]*_ASAP7_75t_$vt\$" [get_name $lib_cell] -> size] && $size > $drive} {
      lappend candidates [list $size [get_name $lib_cell] $lib_cell]
    }
  }
  set in_before [iqc_nets_slew $in_nets]
  set setup_floor [expr {min([iqc_cell_setup $driver], $setup_ps)}]
  set chosen ""
  set met 0
  if {$kind eq "BUF" && [string match size_eco_* [$inst getName]]} {
    set chosen [lindex [get_lib_cells */$master] 0]
    set met [expr {[iqc_nets_slew $out_nets] <= $target_ps}]
  }
  foreach candidate [expr {$met ? {} : [lsort -integer -index 0 $candidates]}] {
    replace_cell $driver [lindex $candidate 2]
    if {[iqc_cell_setup $driver] < $setup_floor ||
        [iqc_nets_slew $in_nets] > max($in_before, $target_ps)} {
      break
    }
    set chosen [lindex $candidate 2]
    if {[iqc_nets_slew $out_nets] <= $target_ps} {
      set met 1
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $driver [lindex [get_lib_cells */$master] 0]
    continue
  }
  replace_cell $driver $chosen
  if {!$met} {
    incr short
  }
  lappend sized $inst
  foreach net [concat $out_nets $in_nets] {
    lappend changed [get_full_name $net]
  }
}
utl::info FLW 1027 "[llength $sized] of [llength $ranked] drivers of nets over the slew limit sized up, $short of them short of [format %.0f $target_ps] ps ($boxed in the keep-out box left as they are)."

# nets that the split changes are estimated from their placement, the others
# keep their extracted parasitics
est::set_parasitics_src placement

foreach net $nets {
  set name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
  set per [expr {int(ceil([llength $loads] / double($groups)))}]
  lappend changed $name
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $loads [expr {$g * $per}] [expr {($g + 1) * $per - 1}]]
    set sx 0
    set sy 0
    set pins {}
    foreach load $members {
      lassign $load x y pin
      incr sx $x
      incr sy $y
      lappend pins [get_pins $pin]
    }
    set cx [expr {$sx / double([llength $members]) / $dbu}]
    set cy [expr {$sy / double([llength $members]) / $dbu}]
    incr count
    set buffer_name split_eco_$count
    set made [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
      -buffer_name $buffer_name -net_name split_eco_net_$count]
    # the command adds a number to the name it is given
    if {$made eq ""} {
      utl::error FLW 1017 "insert_buffer made no $buffer_name on $name."
    }
    set inst [sta::sta_to_db_inst $made]
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend changed [[$iterm getNet] getName]
      }
    }
  }
  utl::info FLW 1018 "$name: [llength $loads] loads in $groups groups, each behind a buffer."
}

set changed [lsort -unique $changed]

# only the new buffers and the sized cells move: every other cell is held in
# place
set changed [iqc_eco_route_changed [concat $buffers $sized] {20 5} split $changed]
utl::info FLW 1019 "[llength $nets] nets split by $count buffers, [llength $sized] drivers sized; [llength $changed] nets lose their detailed wires."

puts "After the split (changed nets on their placement estimate)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 1020 "Pins over the slew limit: $slew_before before, [sta::max_slew_violation_count] after (estimate on the changed nets)."

file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_2_drc_eco.odb
