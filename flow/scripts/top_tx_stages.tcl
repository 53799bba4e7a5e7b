# TX register stages on fixed sites
#
# Left to the placer, the west stage drifted to the east end, and the bus
# then crossed the die inside tx_out's output budget. Both stages are placed
# here, after the taps, and fixed: the east stage in the column at the core's
# east edge beside tx_in, the west stage at the west edge beside tx_out.

source $::env(IQC_FLOW)/top_geometry.tcl

# synthesis names the west stage after tx_out, the net that it drives
proc stage_flops {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {
    regexp {([0-9]+)} [$a getName] -> bit_a
    regexp {([0-9]+)} [$b getName] -> bit_b
    expr {$bit_a - $bit_b}
  }}} $found]
}

# fills free sites of the rows inside the box, bottom row first
proc place_in_box {insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $x0]
  set bottom [ord::microns_to_dbu $y0]
  set right [ord::microns_to_dbu $x1]
  set top [ord::microns_to_dbu $y1]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] < $right && [$box xMax] > $left} {
      lappend rows [list [$box yMin] [$box xMin] $row]
    }
  }
  set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set queue $insts
  foreach entry $rows {
    lassign $entry row_y row_x0 row
    set site_width [[$row getSite] getWidth]
    set row_x1 [[$row getBBox] xMax]
    set limit [expr {min($right, $row_x1)}]
    set x [expr {$row_x0 + (max($left, $row_x0) - $row_x0 + $site_width - 1) / $site_width * $site_width}]
    set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $limit} {
        break
      }
      set blocked 0
      foreach span $used {
        lassign $span from to
        if {$x < $to && $from < $x + $width} {
          set x [expr {$row_x0 + ($to - $row_x0 + $site_width - 1) / $site_width * $site_width}]
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend used [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue]} {
    utl::error FLW 940 "[llength $queue] TX flops found no site in ($x0 $y0) ($x1 $y1)."
  }
}

set east_stage [stage_flops u_tx_pipe.east*]
place_in_box $east_stage [expr {$core_x1 - $east_column_width}] $strip_y1 $core_x1 \
  [expr {$strip_y1 + $east_column_height}]

set west_stage [stage_flops u_tx_pipe.tx_out*]
place_in_box $west_stage $core_x0 [expr {$strip_middle - 36.0}] [expr {$core_x0 + 3.0}] \
  [expr {$strip_middle - 14.0}]

utl::info FLW 941 "Fixed [llength $east_stage] TX flops at the east edge and [llength $west_stage] at the west edge."
