# Top: each clk scan segment walked again on the built clock tree
#
# The stitch after global placement (top_scan_stitch.tcl) orders each segment
# by place alone. On the tree a hop whose capturing register is clocked later
# than its launching one needs hold buffers in shift: on flowL's tree the
# strip at x = 140 to 170 um held 175 hold buffers in front of SI pins
# (runs/flow_top_ninth.rst). Each segment of the top's clk registers, from
# tile k's scan_out[1] to the lockup latch or the scan_out buffer, is walked
# again from the tile's pin. A hop costs its length plus IQC_SCAN_SKEW_COST
# um for each ps by which the capturing register's clock arrives after the
# launching one's, beyond IQC_SCAN_SKEW_ALLOWANCE ps, at the arrivals of the
# current timing session. Each segment keeps its registers, its first net and
# its last register, so it ends where the stitch ended it, never on a
# synchronizer's first stage. Shift runs at 10 ns, so a hop from a later to
# an earlier clock costs no setup.
#
# Needs a timing session with propagated clocks (top_post_cts.tcl).

source $::env(IQC_FLOW)/top_scan_common.tcl

set block [ord::get_db_block]
set skew_cost [expr {[$block getDbUnitsPerMicron] * $::env(IQC_SCAN_SKEW_COST)}]
set allowance $::env(IQC_SCAN_SKEW_ALLOWANCE)
set lanes 8

# the register whose SI a net feeds directly; empty at the segment's end
proc segment_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" &&
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 968 "Net [$net getName] feeds [llength $found] scan inputs."
  }
  return [lindex $found 0]
}

proc clock_arrival {inst} {
  set arrival [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 968 "No clock arrival at [$inst getName]/CLK."
  }
  return $arrival
}

# SI pins of a segment that miss hold, in the current session
proc hold_misses {chain} {
  set misses 0
  foreach inst $chain {
    set slack [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/SI] slack_min]
    if {![string is double -strict $slack]} {
      utl::error FLW 968 "No hold slack at [$inst getName]/SI."
    }
    if {$slack < 0} {
      incr misses
    }
  }
  return $misses
}

# hop lengths (um) and hops later than the allowance, of an ordered segment
proc segment_cost {start chain allowance} {
  lassign $start px py pa
  set length 0
  set late 0
  foreach inst $chain {
    lassign [centre $inst] x y
    set arrival [clock_arrival $inst]
    set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    if {$pa ne "" && $arrival - $pa > $allowance} {
      incr late
    }
    lassign [list $x $y $arrival] px py pa
  }
  return [list [format %.0f [ord::dbu_to_microns $length]] $late]
}

for {set k 0} {$k < $lanes} {incr k} {
  set tile_out [[$block findInst "u_tile_$k"] findITerm "scan_out\[1\]"]
  set head [$tile_out getNet]
  set net $head
  set chain {}
  while {[set inst [segment_next $net]] ne ""} {
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $chain] < 2} {
    utl::error FLW 968 "Segment $k has [llength $chain] registers."
  }
  set box [$tile_out getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ""]
  set before [concat [segment_cost $start $chain $allowance] [hold_misses $chain]]

  # the last register keeps its place and its output, with the buffers
  # that the repair put between it and the segment's end
  set entries {}
  foreach inst [lrange $chain 0 end-1] {
    lassign [centre $inst] x y
    lappend entries [list $x $y $inst [clock_arrival $inst]]
  }
  set order [concat [walk $start $entries $skew_cost $allowance] [lindex $chain end]]
  thread $order $head "scan_top_${k}"
  estimate_parasitics -placement
  set after [concat [segment_cost $start $order $allowance] [hold_misses $order]]
  utl::info FLW 969 "Scan segment $k: [llength $order] registers; hop length [lindex $before 0] -> [lindex $after 0] um, hops clocked more than $allowance ps late [lindex $before 1] -> [lindex $after 1]; SI pins missing hold [lindex $before 2] -> [lindex $after 2]."
}
