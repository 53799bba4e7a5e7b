# Scan stitching by location, after global placement
#
# Synthesis parks every SI pin on scan_en. Here the flops are split into one
# band per scan_in bit, from south to north, with equal counts, and each band
# is ordered as a serpentine of upright strips from west to east, so every
# chain starts near the loop edge's west half and ends near its east half.
# SDFH has QN only, so a chain of n flops inverts n times.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [llength $flops] < $chain_count} {
  utl::error FLW 910 "Nothing to stitch: $chain_count scan inputs, [llength $flops] scan flops."
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first stage of a synchronizer must never end a chain, because the
# capture at the next edge would then sample scan_out's path as an
# asynchronous input. Both synchronizer wrappers name that stage meta.
proc synchronizer_first_stage {inst} {
  return [regexp {(^|\.)meta(\$|\\?\[|$)} [$inst getName]]
}

# bands of equal count
set by_height {}
foreach inst $flops {
  lassign [centre $inst] x y
  lappend by_height [list $y $x $inst]
}
set by_height [lsort -integer -index 0 $by_height]
set total [llength $by_height]
set die [$block getDieArea]
set die_width [$die dx]

set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set band [lrange $by_height $first $last]

  # Strip width that balances the run along each strip against the steps
  # across it: sqrt(3 A / n) for n flops spread over an area A.
  set band_height [expr {[lindex $band end 0] - [lindex $band 0 0] + 1}]
  set strip [expr {max(1000, int(sqrt(3.0 * $die_width * $band_height / [llength $band])))}]

  set ordered {}
  foreach entry $band {
    lassign $entry y x inst
    set column [expr {$x / $strip}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $along $x $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set chain {}
  foreach entry $ordered {
    lappend chain [lindex $entry 3]
  }

  # move a synchronizer's first stage off the end of the chain
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [synchronizer_first_stage [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set tail [lrange $chain $end end]
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $tail 1 end] [lindex $tail 0]]
  }
  lappend chains $chain
}

proc place_beside {inst bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 1000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 300))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# rewire SI pins and the chain ports
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]

  # scan_in gets an input buffer, as buffer_ports gave every other input
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set in_net [$in_port getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  place_beside $buffer $in_port
  set previous [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $previous

  set link 0
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${k}_$link"]
      $output connect $previous
    }
    incr link
  }

  # scan_out was tied low in the RTL: its tie cell becomes the output buffer
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  place_beside $buffer $out_port
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  lappend lengths [llength $chain]
}

global_connect
utl::info FLW 911 "Stitched [llength $flops] scan flops into $chain_count chains of [join $lengths {, }] flops."
