# Top: hold ECO on the detailed route by delay cells at the endpoints
#
# On the route some branches of the register tree arrive 40 to 70 ps later
# than on the placement estimate that the tree's hold repair saw, so that
# endpoints behind them miss hold at the fast corner (runs/flow_top_eleventh.rst).
# A repair of every net on the route changed about 1,000 nets, and their route
# did not converge. This stage keeps each change local: it reads 5_2_route.odb
# and its extracted parasitics (5_2_route.spef), and for each endpoint with
# less than IQC_HOLD_ECO_MARGIN (ps) of hold slack at any corner puts one delay
# cell (the first of IQC_HOLD_ECO_CELLS, in rising order of delay, that gives
# the margin) before that endpoint's pin alone, next to that pin, and keeps it
# only where the endpoint keeps IQC_HOLD_ECO_SETUP (ps) of setup slack. A cell
# is passed over where the net it would drive takes more than
# IQC_HOLD_ECO_LOAD_FRACTION of its output's capacitance limit in the
# Liberty: on flowAAe an HB1xp67 put at an SRAM's corner drove a 40 um wire to
# the SRAM's pin, 23.09 fF in sign-off against 23.04, where this session's
# timer read it under the limit (runs/flow_top_nineteenth.rst).
# Endpoints in the box IQC_ECO_KEEPOUT are left out: delay cells beyond the
# box's edges for them (flowR2bh) gave their route more than it cleared
# (runs/flow_top_fourteenth.rst). With IQC_HOLD_ECO_BOX_MARGIN set (ps; make's
# last delay-cell stage gives 0), those with less hold slack than that are
# taken too: the cell stands just outside the box's west or east edge, on the
# endpoint's row and on the side of the net's driver, so that its wire into
# the box takes the way that the endpoint's branch took. Only the new cells
# are legalized; each
# endpoint's net and the new one get global routes of their own and no
# detailed wires. Writes 5_2_drc_eco.odb, which the
# violations' ECO's route pass (top_drc_eco.tcl, IQC_DRC_ECO_PASS = route)
# routes.
#
# make top-route runs it after the violations' ECO (IQC_HOLD_ECO = 1), and
# once more after the swaps in place (IQC_HOLD_ECO_LAST). On flowR2e, with
# no box, its 398 cells left 218 router violations in the strip's rows at
# x = 130 to 150 um; with the box, on flowR2b, 315 cells routed clean in 10
# passes (runs/flow_top_thirteenth.rst).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IQC_FLOW)/top_eco_procs.tcl

iqc_load_extracted_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the timing commands take and give times in the session's unit (ps on this
# platform); the settings are in ps
set margin_ps $::env(IQC_HOLD_ECO_MARGIN)
set setup_ps $::env(IQC_HOLD_ECO_SETUP)
set margin [sta::time_sta_ui [expr {$margin_ps * 1e-12}]]
set cells {}
foreach name $::env(IQC_HOLD_ECO_CELLS) {
  lappend cells [iqc_lib_cell $name IQC_HOLD_ECO_CELLS 1021]
}
set load_fraction $::env(IQC_HOLD_ECO_LOAD_FRACTION)
# endpoints in the keep-out box are taken under this slack (ps), or none
set box_margin_ps ""
if {[info exists ::env(IQC_HOLD_ECO_BOX_MARGIN)] && $::env(IQC_HOLD_ECO_BOX_MARGIN) ne ""} {
  set box_margin_ps $::env(IQC_HOLD_ECO_BOX_MARGIN)
}

# The output capacitance limit (fF) of a library cell in the Liberty of the
# flow's corners, the lower one where they differ
proc iqc_cap_limit {cell} {
  set name [get_name $cell]
  set limit ""
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    # the limit and the file's capacitance unit, where the file has the cell
    set found [exec sh -c {zcat -f "$1" | awk -v cell="$2" '
      /capacitive_load_unit/ { unit = tolower($0); gsub(/[^a-z0-9,]/, "", unit); sub(/.*unit/, "", unit) }
      $0 ~ "^ *cell *\\( *" cell " *\\)" { inside = 1 }
      inside && /max_capacitance/ { gsub(/[;[:space:]]/, "", $0); sub(/.*:/, "", $0); print $0, unit; exit }' } \
      sh $lib $name]
    if {$found eq ""} {
      continue
    }
    lassign $found found unit
    if {$unit ne "1,ff"} {
      utl::error FLW 1026 "$lib gives $name's capacitance in units of ($unit), not fF."
    }
    if {$found ne "" && ($limit eq "" || $found < $limit)} {
      set limit $found
    }
  }
  if {$limit eq ""} {
    utl::error FLW 1049 "No capacitance limit for $name in the flow's Liberty."
  }
  return $limit
}
set cap_limits {}
foreach cell $cells {
  dict set cap_limits [get_name $cell] [iqc_cap_limit $cell]
}
utl::info FLW 1050 "Delay cells' capacitance limits (fF): $cap_limits; a cell drives at most [expr {$load_fraction * 100}]% of its limit."

puts "Before the hold ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
# nets that the ECO changes are estimated from their placement, the others
# keep their extracted parasitics
est::set_parasitics_src placement

proc iqc_pin_slack {pin side} {
  set slack [get_property $pin [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return [expr {[sta::time_ui_sta $slack] * 1e12}]
}

# endpoints whose cell stands in the ECOs' keep-out box are left out
set keepout [iqc_eco_keepout]
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin]
set pins {}
set skipped 0
foreach end $ends {
  set pin [$end pin]
  if {[get_property $pin is_port]} {
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] ix iy
  if {[iqc_in_box $keepout $ix $iy] && ($box_margin_ps eq "" || [iqc_pin_slack $pin min] >= $box_margin_ps)} {
    incr skipped
    continue
  }
  lappend pins [get_full_name $pin]
}
utl::info FLW 1022 "[llength $pins] endpoints under $margin_ps ps of hold slack ($skipped more in the keep-out box left out; the box's taken under [expr {$box_margin_ps eq "" ? "none" : "$box_margin_ps ps"}])."

# Where an endpoint's delay cell goes (database units): at the endpoint's pin,
# or, for a pin in the keep-out box, 1 um outside the box's west or east
# edge on the pin's row, on the side of the driver of the pin's net
proc iqc_hold_cell_location {pin keepout} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] px py
  }
  if {![iqc_in_box $keepout $px $py]} {
    return [list $px $py]
  }
  lassign $keepout x0 y0 x1 y1
  set dx [expr {$x0 + $x1 > 2 * $px ? $x0 : $x1}]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx_drv dy_drv
    set dx [expr {$dx_drv < ($x0 + $x1) / 2 ? $x0 : $x1}]
  }
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$dx == $x0 ? $x0 - $step : $x1 + $step}] $py]
}

# the global router learns the changed nets, on the tiles' global-route
# abstract as in the global route
set ::iqc_grt_liberty 1
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set count 0
set kept 0
set short 0
set over_load 0
set buffers {}
set changed {}
foreach name $pins {
  set pin [get_pins $name]
  set hold [iqc_pin_slack $pin min]
  if {$hold >= $margin_ps} {
    continue
  }
  set setup [iqc_pin_slack $pin max]
  set net [get_full_name [get_nets -of_objects $pin]]
  lassign [iqc_hold_cell_location $pin $keepout] ix iy
  incr count
  set buffer_name hold_eco_$count
  set made [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
    -location [list [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]] \
    -buffer_name $buffer_name -net_name hold_eco_net_$count]
  # the command adds a number to the name it is given
  if {$made eq ""} {
    utl::error FLW 1023 "insert_buffer made no $buffer_name before $name."
  }
  set buffer [sta::sta_to_db_inst $made]
  set sta_buffer [get_cells [$buffer getName]]
  # the net that the cell now drives: the endpoint's own
  set new_net [get_full_name [get_nets -of_objects $pin]]
  # the smallest cell that gives the margin, within the setup budget
  set chosen ""
  foreach cell $cells {
    replace_cell $sta_buffer $cell
    set load [expr {[[get_nets $new_net] capacitance [sta::cmd_scene] max] * 1e15}]
    if {$load > $load_fraction * [dict get $cap_limits [get_name $cell]]} {
      incr over_load
      continue
    }
    set new_hold [iqc_pin_slack $pin min]
    set new_setup [iqc_pin_slack $pin max]
    if {$new_setup < min($setup, $setup_ps)} {
      break
    }
    set chosen $cell
    if {$new_hold >= $margin_ps} {
      break
    }
  }
  if {$chosen eq ""} {
    # no room for any delay: the pin goes back to its net and the cell away
    disconnect_pin [get_nets $new_net] $pin
    delete_instance $sta_buffer
    delete_net [get_nets $new_net]
    connect_pin [get_nets $net] $pin
    continue
  }
  replace_cell $sta_buffer $chosen
  set new_hold [iqc_pin_slack $pin min]
  if {$new_hold < $margin_ps} {
    incr short
  }
  puts [format "  %s: %s at (%.1f, %.1f) um, hold %.1f to %.1f ps" $name [get_name $chosen] \
    [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] $hold $new_hold]
  incr kept
  lappend buffers $buffer
  lappend changed $net $new_net
}
utl::info FLW 1024 "$kept delay cells kept of $count tried; $short endpoints still under the margin; $over_load tries passed over for their load."

# only the new cells move: every other cell is held in place
set changed [iqc_eco_route_changed $buffers $::env(IQC_HOLD_ECO_DISPLACEMENT) hold $changed]
utl::info FLW 1025 "[llength $changed] nets lose their detailed wires."
puts "After the hold ECO (changed nets on their placement estimate)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_2_drc_eco.odb
