# Top: SRAM clocks on the register tree, then timing repair
#
# Port budgets count from the tree's
# mean arrival, so the SDC is read again once the tree exists, with the case
# analysis on scan_en lifted again for hold repair of the shift paths.

set block [ord::get_db_block]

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

# Each SRAM gets a buffer of its own, fed from the net two levels above the
# nearest leaf buffer, so that it is clocked a little before the registers
# around it. That
# leaves the SRAM's 50 ps of input hold to fewer buffers, and its read data
# have time to spare.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::iqc_ram_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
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

  # one level further up, to make up for the buffer's own delay
  foreach pin [$input getITerms] {
    if {[$pin isOutputSignal]} {
      set input [[[$pin getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_$index"]
  $buffer setLocation [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 972 "SRAM $name clocked by sram_clock_buffer_$index from two levels above leaf buffer $leaf_name, [format %.1f [ord::dbu_to_microns $best_distance]] um away."
  incr index
}

set ::clock_tree_built 1
source $::env(IQC_TOP_SDC)
source $::env(IQC_FLOW)/free_scan_enable.tcl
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

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

# after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
