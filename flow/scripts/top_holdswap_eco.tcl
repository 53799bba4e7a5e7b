# Top: hold ECO on the detailed route by cells swapped in place
#
# The endpoints short of hold at the fast corner stand in the strip's rows at
# x = 120 to 160 um, where a cell added, or a net routed again, does not route
# (runs/flow_top_fourteenth.rst). This stage adds no cell and moves none: on
# the min path of each endpoint with less than IQC_HOLD_SWAP_MARGIN (ps) of
# hold slack it gives cells a slower variant of the same size (after the
# clock branches named in IQC_HOLD_SWAP_SLOW_CLOCKS, below):
#
#   - a BUFx2 or BUFx3 (the hold buffers of the tree's repair) becomes the
#     kit's hold buffer of the same width, HB2xp67 or HB3xp67, at the regular
#     threshold voltage; their input and output bars stand where the
#     buffers' do, and the swap is kept only where every via that the route
#     drops onto the cell's pins lands on the new pins too;
#   - any other cell of the path, the launching flip-flop included, becomes
#     its regular-threshold (_R) variant, which the kit draws with the same
#     size, pins and obstructions as the _L and _SL ones.
#
# A swap is kept only where the endpoint gains hold slack, every pin of the
# cell keeps IQC_HOLD_SWAP_SETUP (ps) of setup slack (or what it had, if
# less), and no more pins go over the slew limit. Clock-network cells, the
# capturing flip-flop, the tiles and the SRAMs are left alone.
#
# The kit's regular-threshold LEF and Liberty (IQC_RVT_LEF, IQC_RVT_SLOW_LIBS,
# IQC_RVT_FAST_LIBS) are read here; the LEF goes into the database that this
# stage writes, 5_2_drc_eco.odb, whose wires stay as routed. The violations'
# ECO's route pass (top_drc_eco.tcl, IQC_DRC_ECO_PASS = route) then checks
# and mends the route.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IQC_FLOW)/top_eco_procs.tcl

iqc_load_extracted_route
# a database that this stage wrote before has the LEF already
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef $::env(IQC_RVT_LEF)
}
iqc_read_rvt_liberty 1

set block [ord::get_db_block]
set margin_ps $::env(IQC_HOLD_SWAP_MARGIN)
set setup_ps $::env(IQC_HOLD_SWAP_SETUP)
set margin [sta::time_sta_ui [expr {$margin_ps * 1e-12}]]

proc iqc_hold_swap_timing {when} {
  puts "Timing $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "hold misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
  puts "slew pins [sta::max_slew_violation_count]"
}

# a pin's slack (ps) on one side, 1e30 where it has none
proc iqc_slack_ps {pin side} {
  set slack [get_property $pin [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return [expr {[sta::time_ui_sta $slack] * 1e12}]
}

# the worst setup slack (ps) over a cell's pins
proc iqc_cell_setup_ps {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set worst [expr {min($worst, [iqc_slack_ps $pin max])}]
  }
  return $worst
}

# the slower variant of a master of the same size, or "" for none
proc iqc_slower_twin {master} {
  if {[regexp {^BUFx([23])_ASAP7_75t_(L|SL|R)$} $master -> size]} {
    set twin HB${size}xp67_ASAP7_75t_R
  } elseif {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0 || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# a master's pin rectangles on M1, placed as the instance stands (database units)
proc iqc_pin_rects {inst master_name pin_name} {
  set master [[ord::get_db] findMaster $master_name]
  set mterm [$master findMTerm $pin_name]
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} {
        continue
      }
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      if {$orient in {MY R180}} {
        set xs [list [expr {$w - [lindex $xs 1]}] [expr {$w - [lindex $xs 0]}]]
      }
      if {$orient in {MX R180}} {
        set ys [list [expr {$h - [lindex $ys 1]}] [expr {$h - [lindex $ys 0]}]]
      }
      lappend rects [list [expr {$x0 + [lindex $xs 0]}] [expr {$y0 + [lindex $ys 0]}] \
        [expr {$x0 + [lindex $xs 1]}] [expr {$y0 + [lindex $ys 1]}]]
    }
  }
  return $rects
}

proc iqc_in_rects {rects x y} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# the points where the route drops a via onto M1 on a net
proc iqc_m1_vias {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[llength $point] == 2 && [[$via getBottomLayer] getName] eq "M1"} {
        lappend points $point
      }
    }
  }
  return $points
}

# whether every via that lands on one of the cell's signal pins as it is
# drawn now lands on the same pin of the twin master too
proc iqc_pins_kept {inst twin} {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set old [iqc_pin_rects $inst $master $pin]
    set new [iqc_pin_rects $inst $twin $pin]
    foreach point [iqc_m1_vias $net] {
      if {[iqc_in_rects $old {*}$point] && ![iqc_in_rects $new {*}$point]} {
        return 0
      }
    }
  }
  return 1
}

# a cell that this stage may swap: no tile or SRAM, no clock-network cell
proc iqc_swappable {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$iterm isInputSignal]} {
      return 0
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![[$inst getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

iqc_hold_swap_timing "on the detailed route"

# the clock cells of a branch: the named cell, every clock buffer, inverter
# and gate below it, and the buffers above it that drive nothing else
proc iqc_clock_branch {name} {
  set block [ord::get_db_block]
  set root [$block findInst $name]
  if {$root eq "NULL"} {
    return {}
  }
  set cells [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isOutputSignal] || [lsearch -exact $cells $cell] >= 0} {
          continue
        }
        if {[regexp {^(BUF|INV|CKINV|ICG)} [[$cell getMaster] getName]]} {
          lappend cells $cell
          lappend todo $cell
        }
      }
    }
  }
  set inst $root
  while {1} {
    set driver ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] ni {A CLK} || $net eq "NULL"} {
        continue
      }
      set loads 0
      set source ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set source [$other getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 1 && $source ne "" && [string match BUF* [[$source getMaster] getName]]} {
        set driver $source
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    set inst $driver
  }
  return [lmap cell $cells {$cell getName}]
}

# the total hold slack (ps) of the endpoints under 0 (the timer's own unit,
# seconds, in the paths it returns)
proc iqc_hold_tns_ps {} {
  set tns 0
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [$end slack] * 1e12}]
  }
  return $tns
}

# Late clock branches first: each cell named in IQC_HOLD_SWAP_SLOW_CLOCKS
# and its branch (iqc_clock_branch) go to their regular-threshold variants,
# which delays the clocks of the branch's registers and gives hold slack to
# the paths that they launch. A branch is kept only where the hold misses'
# total slack improves and the worst setup slack stays at least
# IQC_HOLD_SWAP_SETUP, or what it was if less.
foreach name $::env(IQC_HOLD_SWAP_SLOW_CLOCKS) {
  set cells [iqc_clock_branch $name]
  if {[llength $cells] == 0} {
    utl::warn FLW 1037 "IQC_HOLD_SWAP_SLOW_CLOCKS: no instance $name; its branch is left as it is."
    continue
  }
  set tns_before [iqc_hold_tns_ps]
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set done {}
  foreach cell $cells {
    set master [get_property [get_cells $cell] ref_name]
    if {[regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
      replace_cell [get_cells $cell] $twin
      lappend done $cell $master
    }
  }
  set tns_after [iqc_hold_tns_ps]
  set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$tns_after <= $tns_before || $setup_after < min($setup_before, $setup_ps)} {
    foreach {cell master} $done {
      replace_cell [get_cells $cell] $master
    }
    utl::info FLW 1038 [format "Branch of %s left as it was: hold misses' total %.1f -> %.1f ps, worst setup %.1f -> %.1f ps." \
      $name $tns_before $tns_after $setup_before $setup_after]
  } else {
    utl::info FLW 1039 [format "Branch of %s: %d clock cells to RVT; hold misses' total %.1f -> %.1f ps, worst setup %.1f -> %.1f ps." \
      $name [expr {[llength $done] / 2}] $tns_before $tns_after $setup_before $setup_after]
  }
}

set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin]
utl::info FLW 1030 "[llength $ends] endpoints under $margin_ps ps of hold slack."

# each endpoint's candidate cells, read before any swap (a swap makes the
# timer search again, and the paths it gave before are gone): the hold
# buffers first, then the other cells from the launching one on; a cell on
# the paths of several endpoints is tried once, for the first that still
# needs it
set plan {}
foreach end $ends {
  set endpin [$end pin]
  if {[get_property $endpin is_port]} {
    continue
  }
  set endcell [get_full_name [get_cells -of_objects $endpin]]
  set bufs {}
  set others {}
  foreach pin [lreverse [[$end path] pins]] {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] != 1} {
      continue
    }
    set name [get_full_name $cells]
    if {$name eq $endcell} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![iqc_swappable $inst]} {
      continue
    }
    if {[regexp {^BUFx[23]_} [[$inst getMaster] getName]]} {
      lappend bufs $name
    } else {
      lappend others $name
    }
  }
  lappend plan [list [get_full_name $endpin] [concat $bufs $others]]
}

set swaps 0
set buffers 0
set refused_setup 0
set refused_pins 0
set short 0
set tried [dict create]
foreach entry $plan {
  lassign $entry endname names
  set pin [get_pins $endname]
  foreach name $names {
    set hold [iqc_slack_ps $pin min]
    if {$hold >= $margin_ps} {
      break
    }
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set twin [iqc_slower_twin $master]
    if {$twin eq ""} {
      continue
    }
    set buffer [string match HB* $twin]
    if {$buffer && ![iqc_pins_kept $inst $twin]} {
      # the route's vias on the buffer's pins fall off the hold buffer's:
      # the regular-threshold buffer instead
      incr refused_pins
      set twin [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R}]
      set buffer 0
      if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
      }
    }
    set cell [get_cells $name]
    set setup_before [iqc_cell_setup_ps $cell]
    set slew_before [sta::max_slew_violation_count]
    replace_cell $cell $twin
    if {[iqc_slack_ps $pin min] <= $hold
        || [iqc_cell_setup_ps $cell] < min($setup_before, $setup_ps)
        || [sta::max_slew_violation_count] > $slew_before} {
      replace_cell $cell $master
      incr refused_setup
      continue
    }
    incr swaps
    incr buffers $buffer
  }
  if {[iqc_slack_ps $pin min] < $margin_ps} {
    incr short
  }
}
utl::info FLW 1031 "$swaps cells swapped in place ($buffers to hold buffers), $refused_setup swaps undone for setup, slew or no gain, $refused_pins buffers kept their kind for their vias; $short endpoints still under the margin."
iqc_hold_swap_timing "after the swaps"
report_checks -path_delay min -fields {slew cap fanout} -digits 1

file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_2_drc_eco.odb
