# Top: scan_en buffer tree by location, ahead of the resizer
#
# Timing-driven global placement buffers scan_en for slew alone and leaves
# over 20 buffers between the port and some SE pins, while the floorplan check
# follows each SE pin back to the port through at most 15 buffers. That tree
# is taken down here and a balanced one of BUF cells built in its place, with
# the loads grouped by halving them along the longer side of their box.

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# present tree: its buffers, their nets and the pins they reach
set old_buffers {}
set old_nets {}
set loads {}
set nets [list $port_net]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        set output [[$inst findITerm Y] getNet]
        lappend old_nets $output
        lappend next $output
      } else {
        lappend loads [concat [pin_centre $iterm] [list $iterm]]
      }
    }
  }
  set nets $next
}
if {[llength $loads] == 0} {
  utl::error FLW 964 "The scan_en port reaches no pin."
}

foreach load $loads {
  [lindex $load 2] disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Loads {x y iterm} in the given number of groups of near equal size: each
# step halves the set along the longer side of its box
proc split_by_place {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {round(double([llength $loads]) * $low_groups / $groups)}]
  return [concat \
    [split_by_place [lrange $loads 0 [expr {$low_count - 1}]] $low_groups] \
    [split_by_place [lrange $loads $low_count end] [expr {$groups - $low_groups}]]]
}

# The nearest site in a row. Rows stop short of the tiles, SRAMs and TX
# stages, so this keeps buffers off them; detailed placement removes overlaps.
proc row_location {x y width} {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set spacing [$row getSpacing]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + ($row_x - [$box xMin]) / $spacing * $spacing}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row_x [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

# A buffer at the nearest row site to (x, y), driving a new net of its own;
# returns {buffer net}. The net's name differs from the buffer's, since a
# written netlist cannot declare a wire and a cell of one name.
proc placed_buffer {master inst_name net_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $inst_name]
  lassign [row_location $x $y [$master getWidth]] row_x row_y orient
  $buffer setOrient $orient
  $buffer setLocation $row_x $row_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

# Fanout and master of each level, from the SE pins up. The SDC sets no
# transition limit on data nets, so the library's 320 ps holds; at the slow
# corner the placed estimate stays under 160 ps on every net of the tree.
set level_plan {
  {24 BUFx4_ASAP7_75t_L}
  {8 BUFx8_ASAP7_75t_L}
  {8 BUFx12_ASAP7_75t_L}
  {8 BUFx16f_ASAP7_75t_L}
}

# levels needed, so that names count from the port
set depth 0
set count [llength $loads]
while {$count > 1 || $depth == 0} {
  set fanout [lindex $level_plan [expr {min($depth, [llength $level_plan] - 1)}] 0]
  set count [expr {($count + $fanout - 1) / $fanout}]
  incr depth
}

# The root buffer stands halfway between the port and its loads. The port
# is on the south edge under a tile, some 85 um from the nearest rows, and at
# the centroid of its loads the port's net alone would reach 240 ps of slew.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# levels from the SE pins up to the root buffer
set built 0
set long_nets {}
for {set step 0} {$step < $depth} {incr step} {
  lassign [lindex $level_plan [expr {min($step, [llength $level_plan] - 1)}]] fanout master_name
  set master [[ord::get_db] findMaster $master_name]
  set level [expr {$depth - $step}]
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set drivers {}
  set index 0
  foreach group [split_by_place $loads $groups] {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$level == 1} {
      set x [expr {($x + [lindex $port_point 0]) / 2}]
      set y [expr {($y + [lindex $port_point 1]) / 2}]
    }

    lassign [placed_buffer $master "scan_enable_buffer_${level}_$index" "scan_enable_${level}_$index" $x $y] buffer net
    if {$level <= 2} {
      lappend long_nets $net
    }
    foreach load $group {
      [lindex $load 2] connect $net
    }
    set input [$buffer findITerm A]
    lappend drivers [concat [pin_centre $input] [list $input]]
    incr index
    incr built
  }
  set loads $drivers
}
[lindex $loads 0 2] connect $port_net

# Repeaters on the top two levels. Their nets span the die: on flowH's route
# the root net fed its level-2 buffers with 588 and 577 ps of slew at the
# slow corner, against 158 ps on the placement estimate, so no repair before
# the route saw it. Each load of these nets farther than 50 um along the
# path through the strip gets its own chain of BUFx12 at even steps.
source $::env(IQC_FLOW)/top_paths.tcl
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set spacing [ord::microns_to_dbu 50.0]
set repeaters 0
foreach net $long_nets {
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [pin_centre $driver] x0 y0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [pin_centre $iterm] x1 y1
    set path [iqc_path $x0 $y0 $x1 $y1]
    set length [iqc_path_length $path]
    if {$length > $spacing} {
      lappend far [list $iterm $path $length]
    }
  }
  foreach entry $far {
    lassign $entry iterm path length
    set count [expr {int(ceil(double($length) / $spacing)) - 1}]
    $iterm disconnect
    set previous $net
    for {set step 1} {$step <= $count} {incr step} {
      lassign [iqc_path_point $path [expr {round(double($step) * $length / ($count + 1))}]] x y
      lassign [placed_buffer $repeater_master "scan_enable_repeater_$repeaters" "scan_enable_repeater_${repeaters}_net" $x $y] buffer output
      [$buffer findITerm A] connect $previous
      set previous $output
      incr repeaters
    }
    $iterm connect $previous
  }
}

global_connect
utl::info FLW 965 "Scan enable tree: [llength $old_buffers] buffers removed, $built placed in $depth levels, $repeaters repeaters on the top two levels."
