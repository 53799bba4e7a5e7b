# Top scan chains: procedures shared by the stitch after global placement
# (top_scan_stitch.tcl) and the reorder on the built clock tree
# (top_scan_reorder.tcl)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first stage of a synchronizer is named meta in both wrappers
proc synchronizer_first_stage {inst} {
  return [regexp {(^|\.)meta(\$|\\?\[|$)} [$inst getName]]
}

# Nearest-neighbour walk from a point through entries {x y inst}. With a
# skew cost, entries are {x y inst arrival}, the start has an arrival too
# (empty for none), and a hop costs its length plus skew_cost dbu for each ps
# by which the next register's clock arrives after the current one's, beyond
# the allowance (ps). With an end point {x y}, a hop also costs as much as it
# comes nearer to that point, so that the walk takes the registers far from
# the end first and ends near it: a plain walk from the tile's pin ended
# chain 0 at the die's north-west corner, 270 um from its scan_out buffer,
# and the repair put eight buffers on that net (runs/flow_top_tenth.rst).
proc walk {start entries {skew_cost 0} {allowance 0} {end ""}} {
  lassign $start px py pa
  lassign $end ex ey
  set order {}
  while {[llength $entries] > 0} {
    set best -1
    set best_distance 0
    set index 0
    if {$end ne ""} {
      set here [expr {abs($ex - $px) + abs($ey - $py)}]
    }
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 0] - $px) + abs([lindex $entry 1] - $py)}]
      if {$end ne ""} {
        set closer [expr {$here - abs($ex - [lindex $entry 0]) - abs($ey - [lindex $entry 1])}]
        if {$closer > 0} {
          set distance [expr {$distance + $closer}]
        }
      }
      if {$skew_cost > 0 && $pa ne ""} {
        set late [expr {[lindex $entry 3] - $pa - $allowance}]
        if {$late > 0} {
          set distance [expr {$distance + $skew_cost * $late}]
        }
      }
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 2]
    lassign $entry px py inst pa
  }
  return $order
}

# move a synchronizer's first stage off the end of a segment
proc clear_end {chain} {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [synchronizer_first_stage [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set tail [lrange $chain $end end]
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $tail 1 end] [lindex $tail 0]]
  }
  return $chain
}

# hang each SI of a list of registers behind the previous net; returns the last net
proc thread {chain previous name} {
  set block [ord::get_db_block]
  set link 0
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_$link"]
      $output connect $previous
    }
    incr link
  }
  return $previous
}
