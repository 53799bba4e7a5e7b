# Top: clock ECO on the detailed route that delays the clock of some tiles
#
# The tiles' outputs reach registers of the top through one gate or none,
# and those registers' clocks arrive late on the route (the register tree's
# branch clknet_4_3__leaf_clk_regs runs long on M6 and M7): u_tile_6's paths
# into them miss hold at the fast corner by up to 42 ps, while their setup
# slack at the slow corner is 148 ps or more and every path into those tiles
# keeps 91 ps of hold slack at the fast corner and 150 ps at the slow one
# (runs/flow_top_fifteenth.rst). Delaying the clock pins of the tiles named
# in IQC_TILE_CLOCK_DELAY_TILES, which one clock net drives, moves all their
# paths alike.
#
# This stage reads 5_2_route.odb and its extracted parasitics
# (5_2_route.spef), puts a chain of IQC_TILE_CLOCK_DELAY_COUNT cells of
# IQC_TILE_CLOCK_DELAY_CELL between that net and the tiles' clock pins, at
# the pins' centroid, legalizes the new cells alone (outside the ECOs'
# keep-out box, IQC_ECO_KEEPOUT), and takes the wires away from the net,
# which gets a global route with the chain's nets. The timer reads the
# changed nets on their placement estimate and the others on their
# extraction. Writes 5_2_drc_eco.odb, which the violations' ECO's route pass
# (top_drc_eco.tcl, IQC_DRC_ECO_PASS = route) routes.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IQC_FLOW)/top_eco_procs.tcl

iqc_load_extracted_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set iqc_tiles $::env(IQC_TILE_CLOCK_DELAY_TILES)
set iqc_chain_length $::env(IQC_TILE_CLOCK_DELAY_COUNT)
set iqc_delay_cell [iqc_lib_cell $::env(IQC_TILE_CLOCK_DELAY_CELL) IQC_TILE_CLOCK_DELAY_CELL 1040]

proc iqc_tile_clock_timing {when tiles} {
  puts "Timing $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "hold misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
  foreach tile $tiles {
    set pin [get_pins $tile/clk]
    puts [format "%s/clk: arrival %.1f ps (the slow corner)" $tile \
      [expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e12}]]
  }
}

# the tiles' clock pins, all on one net
set iqc_pins {}
set iqc_tile_net ""
set sx 0
set sy 0
foreach tile $iqc_tiles {
  set inst [$block findInst $tile]
  if {$inst eq "NULL"} {
    utl::error FLW 1041 "IQC_TILE_CLOCK_DELAY_TILES: no instance $tile."
  }
  set iterm [$inst findITerm clk]
  if {$iqc_tile_net eq ""} {
    set iqc_tile_net [$iterm getNet]
  } elseif {[$iterm getNet] ne $iqc_tile_net} {
    utl::error FLW 1042 "IQC_TILE_CLOCK_DELAY_TILES: $tile's clock pin is not on [$iqc_tile_net getName]."
  }
  set box [$iterm getBBox]
  set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
  set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  lappend iqc_pins [get_pins $tile/clk]
}
set iqc_tile_net_name [$iqc_tile_net getName]
set iqc_at [list [expr {$sx / double([llength $iqc_tiles]) / $dbu}] [expr {$sy / double([llength $iqc_tiles]) / $dbu}]]
iqc_tile_clock_timing "on the detailed route" $iqc_tiles
# nets that the ECO changes are estimated from their placement, the others
# keep their extracted parasitics
est::set_parasitics_src placement

set ::iqc_grt_liberty 1
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# the chain from the tiles back: each new cell drives the one made before it
set made {}
set changed [list $iqc_tile_net_name]
set loads $iqc_pins
for {set i 1} {$i <= $iqc_chain_length} {incr i} {
  set buffer [insert_buffer -buffer_cell $iqc_delay_cell -load_pins $loads -location $iqc_at \
    -buffer_name tile_clock_delay_$i -net_name tile_clock_delay_net_$i]
  if {$buffer eq ""} {
    utl::error FLW 1043 "insert_buffer made no tile_clock_delay_$i."
  }
  set inst [sta::sta_to_db_inst $buffer]
  lappend made $inst
  foreach iterm [$inst getITerms] {
    set new [$iterm getNet]
    if {$new ne "NULL" && [$new getSigType] ni {POWER GROUND}} {
      $new setSigType CLOCK
      lappend changed [$new getName]
    }
  }
  set loads [get_pins [$inst getName]/A]
}
utl::info FLW 1044 "[llength $made] cells of [get_name $iqc_delay_cell] put before the clock pins of $iqc_tiles."

set changed [iqc_eco_route_changed $made $::env(IQC_TILE_CLOCK_DELAY_DISPLACEMENT) tileclock $changed]
utl::info FLW 1045 "[llength $changed] nets lose their detailed wires: $changed"
foreach inst $made {
  puts "[$inst getName] at [lmap v [$inst getLocation] {expr {$v / double($dbu)}}]"
}
iqc_tile_clock_timing "after the chain (changed nets on their placement estimate)" $iqc_tiles

file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_2_drc_eco.odb
