# Floorplan and scan targets of a database and its flow settings
#
# openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL (iqc_tile or
# iqc_top), ODB and CONFIG (the level's config.mk) in the environment. STAGE
# is placed (the default) or floorplan, for the floorplan stage's database,
# on which the items that need places are listed as not checked.

set level $::env(LEVEL)
set config $::env(CONFIG)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {floorplan placed}} {
  error "STAGE is floorplan or placed, not $stage"
}
read_db $::env(ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
source scripts/check_result.tcl
set unchecked 0

proc unchecked {what} {
  global unchecked
  puts "UNCHECKED  $what"
  incr unchecked
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# flow settings, as make would read them from the level's config.mk
proc setting {name} {
  global config
  set file [open $config]
  set text [read $file]
  close $file
  if {[regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# cell classes
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops {}
set plain_flops {}
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    lappend plain_flops $inst
  }
}

# places: before global placement only the fixed cells have one
if {$stage eq "placed"} {
  result [expr {$unplaced == 0}] "every cell placed ($unplaced of $cells not)"
} else {
  puts "      floorplan stage: $unplaced of $cells cells not placed yet"
}

# Vt mix, both levels
set slvt_share [expr {100.0 * $slvt / $cells}]
result [expr {$slvt_share <= 35.0}] [format "SLVT share %.1f%% of %d cells (at most 35%%)" $slvt_share $cells]

# every flop is a scan flop with its enable on scan_en
result [expr {[llength $plain_flops] == 0}] "[llength $flops] scan flops, [llength $plain_flops] flops without scan"

proc driven_from_port {net port} {
  # walks back through buffers to the port
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set loose_enables 0
foreach inst $flops {
  if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} {
    incr loose_enables
  }
}
result [expr {$loose_enables == 0}] "scan enable of every scan flop comes from scan_en ($loose_enables do not)"

# chains, once stitched: the next flop of a chain is the one whose SI a net
# reaches, through buffers and inverters only, and at the top also through a
# tile's chain (scan_in[j] to scan_out[j]) and a lockup latch (D to Q)
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend further [[$inst findITerm Y] getNet]
        } elseif {$master eq "iqc_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend further [[$inst findITerm "scan_out\[$bit\]"] getNet]
        } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
          lappend further [[$inst findITerm Q] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return 0
}

set chain_count [expr {$level eq "iqc_tile" ? 2 : 8}]
set stitched 0
for {set k 0} {$k < $chain_count} {incr k} {
  if {[next_in_chain [[$block findBTerm "scan_in\[$k\]"] getNet]] ne ""} {
    incr stitched
  }
}
if {$stage eq "floorplan"} {
  unchecked "scan chains: stitched after global placement ($chain_count expected)"
} elseif {$stitched == 0} {
  result 0 "scan chains: none stitched ($chain_count expected)"
} else {
  set visited 0
  set chain_faults 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    while {$length <= [llength $flops]} {
      set next [next_in_chain $net]
      if {$next eq ""} {
        break
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$k\]"]} {
      incr chain_faults
    }
    incr visited $length
    puts "      chain $k: $length flops"
  }
  result [expr {$chain_faults == 0 && $visited == [llength $flops]}] \
    "$chain_count scan chains from scan_in to scan_out through $visited of [llength $flops] flops"
}

# pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_edge {name} {
  global die
  lassign [pin_box $name] x0 y0 x1 y1
  if {$x0 eq ""} {
    return none
  }
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  return inside
}

proc check_side {pattern edge} {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[pin_edge $name] ne $edge} {
      lappend wrong $name
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins $pattern on the $edge edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

proc layer_index {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# signal pins and supply straps within the level's layers
proc check_layers {signal_top supply_top} {
  set too_high {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
        if {[layer_index $layer] > [layer_index $limit]} {
          lappend too_high "[$bterm getName] on $layer"
        }
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_index $supply_top]} {
          lappend too_high "[$net getName] strap on [$layer getName]"
        }
      }
    }
  }
  result [expr {[llength $too_high] == 0}] \
    "pins up to $signal_top, supply up to $supply_top[expr {[llength $too_high] ? ", not: [lrange [lsort -unique $too_high] 0 4]" : ""}]"
  result [expr {[setting MAX_ROUTING_LAYER] eq $signal_top}] \
    "flow routes signals up to [setting MAX_ROUTING_LAYER] (planned $signal_top)"
}

if {$level eq "iqc_tile"} {
  # outline from 60% of the scan netlist, grown by the placer's repairs
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {$stage eq "placed"} {
    result [expr {$utilization >= 55.0 && $utilization <= 70.0}] \
      [format "tile utilization %.1f%% (planned 60%% at the scan netlist, 55 to 70%% placed)" $utilization]
  } else {
    result [expr {$utilization >= 58.0 && $utilization <= 62.0}] \
      [format "tile utilization %.1f%% (planned 60%% at the scan netlist, 58 to 62%% before placement)" $utilization]
  }

  foreach pattern {clk rst_n smp_* phs_lane* tap_coef* cfg_* grd_* out_* scan_*} {
    check_side $pattern south
  }
  check_side nbr_in* west
  check_side nbr_out* east

  # slot s of nbr_out at the height of slot s of nbr_in
  set mismatched 0
  set bits 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^nbr_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    incr bits
    if {[lindex [pin_box "nbr_in\[$bit\]"] 1] != [lindex [pin_box "nbr_out\[$bit\]"] 1]} {
      incr mismatched
    }
  }
  result [expr {$bits > 0 && $mismatched == 0}] "$bits neighbour bits at matching heights ($mismatched off)"

  lassign [pin_box clk] x0 y0 x1 y1
  set offset [expr {abs(([um $x0] + [um $x1]) / 2.0 - [um [$die dx]] / 2.0)}]
  result [expr {$offset < 1.0}] [format "clk %.2f um from the middle of the loop edge" $offset]

  check_layers M5 M5
  result [expr {[llength $macros] == 0}] "no macros in the tile"
}

if {$level eq "iqc_top"} {
  # top utilization: own cells over the placeable area, which is what the rows
  # cover once the tiles, the SRAMs and their halos are cut out
  set placeable 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set placeable [expr {$placeable + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {100.0 * $cell_area / $placeable}]
  if {$stage eq "placed"} {
    result [expr {$utilization >= 50.0 && $utilization <= 70.0}] \
      [format "top utilization %.1f%% of %.0f um2 (planned 48.8%% at the scan netlist, 50 to 70%% placed)" $utilization $placeable]
  } else {
    result [expr {$utilization >= 47.0 && $utilization <= 51.0}] \
      [format "top utilization %.1f%% of %.0f um2 (planned 48.8%% at the scan netlist, 47 to 51%% before placement)" $utilization $placeable]
  }

  set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
  result [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "die %.1f by %.1f um, %.2f to 1" [um [$die dx]] [um [$die dy]] $aspect]

  # tiles: lanes 0 to 3 west to east in the north row (R0), 7 to 4 in the south row (R180)
  set tiles {}
  set capture {}
  set history {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      iqc_tile { lappend tiles $inst }
      fakeram_256x128 { lappend capture $inst }
      fakeram7_64x256 { lappend history $inst }
    }
  }
  set order_faults {}
  set north {}
  set south {}
  foreach inst $tiles {
    regexp {u_tile_([0-7])$} [$inst getName] -> lane
    set box [$inst getBBox]
    if {$lane < 4} {
      lappend north [list [$box xMin] $lane [$inst getOrient] [$box yMin]]
    } else {
      lappend south [list [$box xMin] $lane [$inst getOrient] [$box yMin]]
    }
  }
  set north_lanes [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
  set south_lanes [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
  set orients [lsort -unique [concat [lmap e $north {lindex $e 2}] [lmap e $south {concat S:[lindex $e 2]}]]]
  result [expr {$north_lanes eq {0 1 2 3} && $south_lanes eq {7 6 5 4} && $orients eq {R0 S:R180}}] \
    "tiles: north row $north_lanes, south row $south_lanes, orientations $orients"

  # channels: width, keep-outs over them and no cell inside
  set widths {}
  foreach row [list $north $south] {
    set sorted [lsort -integer -index 0 $row]
    for {set k 0} {$k < [llength $sorted] - 1} {incr k} {
      set left [lindex [lindex $sorted $k] 0]
      set right [lindex [lindex $sorted [expr {$k + 1}]] 0]
      set tile_width [[[lindex $tiles 0] getMaster] getWidth]
      lappend widths [um [expr {$right - $left - $tile_width}]]
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  result [expr {[llength $widths] == 6 && $widest <= 12.0}] "[llength $widths] channels, widest $widest um (at most 12)"

  # SRAMs: capture pair facing each other, history mirrored
  set capture_sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $capture]
  set capture_orients [lmap inst $capture_sorted {$inst getOrient}]
  result [expr {$capture_orients eq {MY R0}}] "capture RAMs west to east: $capture_orients (MY R0)"
  result [expr {[llength $history] == 1 && [[lindex $history 0] getOrient] eq "MY"}] \
    "history RAM: [lmap inst $history {$inst getOrient}] (MY)"

  # east margin: routing only, apart from the strip's end and the TX column
  set margin_x0 [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]
  set west_x1 [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]
  set strip_y0 [tcl::mathfunc::max {*}[lmap entry $south {lindex $entry 3}]]
  incr strip_y0 [[[lindex $tiles 0] getMaster] getHeight]
  set strip_y1 [tcl::mathfunc::min {*}[lmap entry $north {lindex $entry 3}]]
  set column_x0 [expr {[$core xMax] - [ord::microns_to_dbu [setting IQC_EAST_COLUMN_WIDTH]]}]
  set column_y1 [expr {$strip_y1 + [ord::microns_to_dbu [setting IQC_EAST_COLUMN_HEIGHT]]}]

  proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
  }

  # keep-outs: the channels, and the east margin beside the tiles apart from
  # the TX column, hold no rows and no cells
  set keep_outs {}
  foreach row [list $north $south] {
    set sorted [lsort -integer -index 0 $row]
    set tile_master [[lindex $tiles 0] getMaster]
    for {set k 0} {$k < [llength $sorted] - 1} {incr k} {
      set y [lindex [lindex $sorted $k] 3]
      lappend keep_outs [list [expr {[lindex [lindex $sorted $k] 0] + [$tile_master getWidth]}] $y \
        [lindex [lindex $sorted [expr {$k + 1}]] 0] [expr {$y + [$tile_master getHeight]}]]
    }
  }
  lappend keep_outs [list $margin_x0 [$core yMin] [$core xMax] $strip_y0]
  lappend keep_outs [list $margin_x0 $column_y1 [$core xMax] [$core yMax]]
  lappend keep_outs [list $margin_x0 $strip_y1 $column_x0 $column_y1]
  set keep_out_area 0.0
  foreach area $keep_outs {
    set keep_out_area [expr {$keep_out_area + [overlap {*}$area {*}$area]}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach area $keep_outs {
      set row_area [expr {$row_area + [overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$area]}]
    }
  }
  set inside 0
  set placed_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr placed_cells
    set box [$inst getBBox]
    foreach area $keep_outs {
      if {[overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$area] > 0} {
        incr inside
        break
      }
    }
  }
  set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  result [expr {[llength $keep_outs] >= 9 && $row_area == 0 && $inside == 0}] \
    [format "%d keep-outs (channels and east margin, %.0f um2): %.1f um2 of rows and %d of %d placed cells inside" \
      [llength $keep_outs] [expr {$keep_out_area / $dbu_area}] [expr {$row_area / $dbu_area}] $inside $placed_cells]
  if {$stage eq "floorplan"} {
    unchecked "keep-outs: the $unplaced cells that global placement places"
  }

  # loop core: its registers in the strip, around the middle of the tile rows
  set third [expr {($margin_x0 - $west_x1) / 3}]
  if {$stage eq "floorplan"} {
    # before placement, the region that steers them there, holding every
    # register of the core but the step registers
    set region [$block findRegion loop_core]
    set group [$block findGroup loop_core]
    set members {}
    if {$group ne "NULL"} {
      set members [lmap inst [$group getInsts] {$inst getName}]
    }
    set registers 0
    set left_out 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential] ||
          ![regexp {^(u_tap_acc|u_nco|u_loop_filter|u_reduce\.(integral|proportional))} [$inst getName]]} {
        continue
      }
      incr registers
      if {[$inst getName] ni $members} {
        incr left_out
      }
    }
    set boxes [expr {$region eq "NULL" ? {} : [$region getBoundaries]}]
    if {[llength $boxes] == 1} {
      set box [lindex $boxes 0]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      result [expr {$middle >= $west_x1 + $third && $middle <= $margin_x0 - $third &&
                    [$box yMin] >= $strip_y0 && [$box yMax] <= $strip_y1 && $registers > 0 && $left_out == 0}] \
        [format "loop core region: x %.1f to %.1f um, middle %.1f (middle third %.1f to %.1f), y %.1f to %.1f (strip %.1f to %.1f), %d of %d registers" \
          [um [$box xMin]] [um [$box xMax]] [um $middle] [um [expr {$west_x1 + $third}]] [um [expr {$margin_x0 - $third}]] \
          [um [$box yMin]] [um [$box yMax]] [um $strip_y0] [um $strip_y1] [expr {$registers - $left_out}] $registers]
    } else {
      result 0 "loop core region: [llength $boxes] boxes (one expected)"
    }
    unchecked "loop core: its registers' places, which global placement gives"
  } else {
    set loop_x {}
    set outside_strip 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set name [$inst getName]
      if {![regexp {^(u_tap_acc|u_nco|u_loop_filter|u_reduce\.(steps|integral|proportional))} $name]} {
        continue
      }
      set box [$inst getBBox]
      lappend loop_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] < $strip_y0 || [$box yMax] > $strip_y1} {
        incr outside_strip
      }
    }
    set loop_x [lsort -integer $loop_x]
    set middle [lindex $loop_x [expr {[llength $loop_x] / 2}]]
    result [expr {[llength $loop_x] > 0 && $middle >= $west_x1 + $third && $middle <= $margin_x0 - $third &&
                  $outside_strip <= [llength $loop_x] / 10}] \
      [format "loop core: %d registers, median x %.1f um (middle third %.1f to %.1f), %d outside the strip" \
        [llength $loop_x] [um $middle] [um [expr {$west_x1 + $third}]] [um [expr {$margin_x0 - $third}]] $outside_strip]
  }

  # TX stages: the east register in the east margin, the west one in the west column, both fixed
  set misplaced {}
  set stage_flops 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    if {[string match u_tx_pipe.east* $name]} {
      set ok [expr {[[$inst getBBox] xMin] >= $margin_x0}]
    } elseif {[string match u_tx_pipe.tx_out* $name]} {
      set ok [expr {[[$inst getBBox] xMax] <= $west_x1}]
    } else {
      continue
    }
    incr stage_flops
    if {!$ok || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend misplaced $name
    }
  }
  set bus_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] tx_in*]]
  result [expr {$stage_flops == 2 * $bus_bits && [llength $misplaced] == 0}] \
    "$stage_flops TX flops fixed, east stage in the east margin and west stage in the west column[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 4]" : ""}]"

  foreach {pattern edge} {adc_* west tx_out* west eq_* east tx_in* east apb_* north clk north rst_n north scan_* south} {
    check_side $pattern $edge
  }

  check_layers M7 M9
}

puts "check_floorplan $level: $passed passed, $failed failed, $unchecked unchecked"
if {$failed} {
  exit 1
}
