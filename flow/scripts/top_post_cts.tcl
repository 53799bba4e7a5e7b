# Top: SRAM clocks on the register tree, then timing repair
#
# Port budgets count from the tree's
# mean arrival, so the SDC is read again once the tree exists, with the case
# analysis on scan_en lifted again for hold repair of the shift paths.

set block [ord::get_db_block]
source $::env(IQC_FLOW)/top_paths.tcl

# A clock net of the tree that reaches tiles' clock pins and also a clock
# buffer or gate spans the tiles, and the global route may take the short
# branch to the buffer round the far pins: on flowO the net from
# clkbuf_leaf_0_clk to u_tap_acc's gate chain ran some 165 um for an 11 um
# step, and the gated clock came 77 ps later at SS than on flowL. With
# IQC_SPLIT_TILE_NETS = 1, such a net's driver gets a twin beside it, on the
# same input, that drives the net's other loads alone. Both nets are then
# lighter than the tree built them, which moves their loads' arrival; that
# was not measured apart (runs/flow_top_ninth.rst).
if {$::env(IQC_SPLIT_TILE_NETS)} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set tiles 0
    set others {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$master getName] eq "iqc_tile"} {
        incr tiles
      } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
        lappend others $iterm
      }
    }
    if {$driver eq "" || $tiles == 0 || [llength $others] == 0 ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block "[$net getName]_split"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $twin_net
    }
    utl::info FLW 991 "Clock net [$net getName]: [llength $others] loads beside $tiles tile pins moved to [$twin getName]."
    incr split
  }
  utl::info FLW 992 "Split $split clock nets that reach tiles."
}

# The tree's buffers far from the buffer that drives them, then register
# clock pins far from theirs (top_clock_reach.tcl). On flowY's tree, level-4
# buffers in the west column drove leaf buffers in the strip up to 114 um
# away, and the eq_data registers behind those leaves came up to 60.1 ps
# after the mean arrival at SS in sign-off, against 45.45 ps. On that tree's
# placement estimate the chains took the latest port register from 50.5 to
# 40.6 ps after the mean and left none over the limit; chains that start one
# level further up left 24 over, since the tree's upper nets then carry
# more load (runs/flow_top_nineteenth.rst).
source $::env(IQC_FLOW)/top_clock_reach.tcl
iqc_reach_far_clock_pins $::env(IQC_CLOCK_BRANCH_REACH) A clock_branch_reach
iqc_reach_far_clock_pins $::env(IQC_CLOCK_REACH) CLK clock_reach

# Leaf buffers of the register tree: buffers whose net reaches register
# clock pins and which are fed from clk through buffers only
proc from_clk_through_buffers {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set drives_register 0
  foreach iterm [$output getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  set input [[$inst findITerm A] getNet]
  if {$drives_register && [from_clk_through_buffers $input]} {
    set box [$inst getBBox]
    lappend leaves [list [$box xMin] [$box yMin] $input [$inst getName]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 971 "No leaf buffer of the clk register tree."
}

# Each SRAM gets a buffer of its own, tapped from the register tree above
# the nearest leaf buffer at the level that clocks the SRAM about 100 ps
# before the registers around it and before the registers that launch its
# address, data and enables. The SRAM's 50 ps of input hold then needs few hold
# buffers in the narrow pin channels, and the registers beside it keep several
# hundred ps of setup. The history RAM's data registers sit on the gated
# snapshot clock, whose leaves are not on the register tree, so the target
# counts them in by their own clock arrival.
#
# The chain of repeaters follows the floorplan's open rows: from beside the
# tapped branch to the strip's middle, along the strip to the SRAM's pin
# column, and along the channel beside the SRAM to its pin. A straight line
# crosses the tiles, where the legalizer moved repeaters tens of um and the
# router took the chain's first net over 193 um for a 36 um step.
set ::clock_tree_built 1
source $::env(IQC_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# earliest clock arrival, at the slow corner, of the registers that launch
# the SRAM's inputs; empty when none is found
proc launch_clock_arrival {name} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set earliest ""
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

# path to the pin; its last leg runs beside the SRAM's edge that carries it
proc sram_clock_path {x0 y0 x y macro_box} {
  set offset [ord::microns_to_dbu 1.0]
  if {abs($x - [$macro_box xMax]) <= abs($x - [$macro_box xMin])} {
    set column [expr {$x + $offset}]
  } else {
    set column [expr {$x - $offset}]
  }
  return [concat [iqc_path $x0 $y0 $column $y] [list [list $x $y]]]
}

set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set early 100.0
set repeater_spacing 40.0
# a BUFx12 stage over 40 um at the slow corner, as routed on flowY's chains
# where they kept to the rows
set stage_delay 40.0
set index 0
foreach entry $::iqc_ram_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set macro_box [$inst getBBox]
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf lx ly input leaf_name
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best lx ly input leaf_name

  # Of the nets from the leaf buffer up to the root, take the one whose tap,
  # with the repeaters it needs to reach the SRAM, comes closest to the target
  set reference [get_property [get_pins $leaf_name/Y] arrival_max_rise]
  set launch [launch_clock_arrival $name]
  if {$launch eq ""} {
    utl::error FLW 973 "No register launches an input of SRAM $name."
  }
  set target [expr {min($reference, $launch) - $early}]
  set child [$block findInst $leaf_name]
  set choice ""
  while {1} {
    set driver ""
    foreach pin [$input getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set child_box [$child getBBox]
    set reach [ord::dbu_to_microns [iqc_path_length [sram_clock_path [$child_box xMin] [$child_box yMin] $x $y $macro_box]]]
    set stages [expr {int(ceil($reach / $repeater_spacing)) + 1}]
    set predicted [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + $stages * $stage_delay}]
    if {$choice eq "" || abs($predicted - $target) < abs([lindex $choice 2] - $target)} {
      set choice [list $input $child $predicted]
    }
    set child $driver
    set input [[$driver findITerm A] getNet]
  }
  lassign $choice input child predicted

  # a chain of buffers from beside the tapped branch to the SRAM's pin
  set child_box [$child getBBox]
  set path [sram_clock_path [$child_box xMin] [$child_box yMin] $x $y $macro_box]
  set length [iqc_path_length $path]
  set stages [expr {int(ceil([ord::dbu_to_microns $length] / $repeater_spacing)) + 1}]
  set previous $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {$stages == 1 ? 1.0 : double($stage) / ($stages - 1)}]
    lassign [iqc_path_point $path [expr {round($fraction * $length)}]] bx by
    set previous [iqc_clock_repeater $clock_buffer "sram_clock_buffer_${index}_$stage" \
      "sram_clock_${index}_$stage" $bx $by $previous]
  }
  $iterm connect $previous
  utl::info FLW 972 "SRAM $name clocked through $stages buffers over [format %.0f [ord::dbu_to_microns $length]] um from net [$input getName] beside [$child getName], aiming at [format %.0f $target] ps (register tree [format %.0f $reference], launch [format %.0f $launch]; predicted [format %.0f $predicted])."
  incr index
}

# the chains' arrival on the placement estimate, before repair
estimate_parasitics -placement
foreach entry $::iqc_ram_clock_pins {
  set name [lindex $entry 0]
  utl::info FLW 974 "SRAM $name clock arrival [format %.0f [get_property [get_pins $name/clk] arrival_max_rise]] ps at the placement estimate."
}

source $::env(IQC_TOP_SDC)
source $::env(IQC_FLOW)/top_free_scan_enable.tcl
set_max_transition 60 -clock_path [all_clocks]
set_propagated_clock [all_clocks]

# before repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# scan segments walked again on the tree's arrivals, so that fewer shift hops
# need hold buffers; off when IQC_SCAN_SKEW_COST is 0 (flow/iqc_top/config.mk)
if {$::env(IQC_SCAN_SKEW_COST) > 0} {
  source $::env(IQC_FLOW)/top_scan_reorder.tcl
  estimate_parasitics -placement
  report_worst_slack -min
}

# The flow keeps SDF* from synthesis; here the scan flip-flops' drives are
# free, since they drive the coefficient broadcast and the settings nets
unset_dont_use [get_lib_cells */SDFH*]
iqc_with_hold_cells {
  repair_timing_helper
}

# The tx_in hold buffers crowd the east TX column, whose rows end 107 rows
# above the strip, so the legalizer may move cells up to 150 rows. The failed
# state is kept for a look at where cells did not fit.
if {[catch {detailed_placement -max_displacement {500 150}} message]} {
  write_db $::env(RESULTS_DIR)/4_1_error.odb
  error "Detailed placement after repair failed: $message"
}
check_placement -verbose
global_connect

# after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
