# Top scan chains, stitched by location after global placement
#
# The RTL joins tile k's two chains: scan_in[k] enters chain 0 of the tile,
# whose scan_out[0] feeds its scan_in[1]. Here chain k is continued from the
# tile's scan_out[1] through a segment of the top's own clk registers to
# scan_out[k]. The segments are the top's clk registers split by place: four
# equal columns from west to east, one for each pair of facing tiles, and each
# column split in two by height, the north half for the north tile (0 to 3)
# and the south half for the south tile (7 to 4). Each segment is walked from
# the tile's pin to its nearest register, then on to the nearest register
# left, drawn towards its end (top_scan_common.tcl), and ends at the port's
# output buffer, which stands in the strip below the port's column.
#
# The apb_pclk registers form one more segment at the end of the chain whose
# column holds the west column (chain 7), behind a latch on clk that opens
# while clk is low (DLLx1), so that the shift from the clk domain into the
# APB domain holds for half a period whatever the skew between the trees.
# The first stage of a synchronizer never ends a chain.
#
# SDFH has QN only, so each register inverts the chain.

set block [ord::get_db_block]
source $::env(IQC_FLOW)/top_scan_common.tcl
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_point {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# The clock port behind a register's CLK pin, through clock gates and buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# registers by clock
set compute {}
set apb {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch -- [clock_source $inst] {
    clk {lappend compute $inst}
    apb_pclk {lappend apb $inst}
    default {
      utl::error FLW 960 "Scan register [$inst getName] has no clock from clk or apb_pclk."
    }
  }
}

set lanes 8
for {set k 0} {$k < $lanes} {incr k} {
  if {[$block findBTerm "scan_in\[$k\]"] eq "NULL" || [$block findInst "u_tile_$k"] eq "NULL"} {
    utl::error FLW 961 "The top has no scan_in\[$k\] or no u_tile_$k."
  }
}
if {[llength $compute] < 2 * $lanes || [llength $apb] < 2} {
  utl::error FLW 962 "Too few registers to stitch: [llength $compute] on clk, [llength $apb] on apb_pclk."
}

# Every chain gets the same number of the top's registers: chain 7 takes the
# APB segment and so fewer clk registers. Columns from west to east take the
# counts of their two chains, and each column is split by height.
set apb_chain 7
set total [llength $compute]
set share [expr {double($total + [llength $apb]) / $lanes}]
set sizes [lrepeat $lanes 0]
set placed 0
for {set k 0} {$k < $lanes} {incr k} {
  set want [expr {round(($k + 1) * $share) - round($k * $share)}]
  if {$k == $apb_chain} {
    set want [expr {max(1, $want - [llength $apb])}]
  }
  lset sizes $k $want
  incr placed $want
}
# rounding leftovers to chain 3
lset sizes 3 [expr {[lindex $sizes 3] + $total - $placed}]

set by_x {}
foreach inst $compute {
  lassign [centre $inst] x y
  lappend by_x [list $x $y $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set segments [lrepeat $lanes {}]
set first 0
for {set column 0} {$column < 4} {incr column} {
  set north $column
  set south [expr {7 - $column}]
  set count [expr {[lindex $sizes $north] + [lindex $sizes $south]}]
  set by_y [lsort -integer -index 1 [lrange $by_x $first [expr {$first + $count - 1}]]]
  set low [lindex $sizes $south]
  lset segments $south [lrange $by_y 0 [expr {$low - 1}]]
  lset segments $north [lrange $by_y $low end]
  incr first $count
}

proc place_near {inst point} {
  lassign $point x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 1000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 300))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the APB segment's registers, and their centre, towards which chain 7's clk
# segment is drawn
set apb_entries {}
set apb_x 0
set apb_y 0
foreach inst $apb {
  lassign [centre $inst] x y
  lappend apb_entries [list $x $y $inst]
  set apb_x [expr {$apb_x + $x}]
  set apb_y [expr {$apb_y + $y}]
}
set apb_centre [list [expr {$apb_x / [llength $apb]}] [expr {$apb_y / [llength $apb]}]]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

set lengths {}
set clk_net [[$block findBTerm clk] getNet]
for {set k 0} {$k < $lanes} {incr k} {
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set end_point [list [lindex [bterm_point $out_port] 0] $middle]
  set tile [$block findInst "u_tile_$k"]
  set tile_out [$tile findITerm "scan_out\[1\]"]
  set previous [$tile_out getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "tile_scan_out_$k"]
    $tile_out connect $previous
  }
  set clk_end $end_point
  if {$k == $apb_chain} {
    set clk_end $apb_centre
  }
  set chain [clear_end [walk [iterm_point $tile_out] [lindex $segments $k] 0 0 $clk_end]]
  set previous [thread $chain $previous "scan_top_${k}"]
  set count [llength $chain]

  if {$k == $apb_chain} {
    # lockup latch, then the APB registers from the latch's place
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
    place_near $latch [centre [lindex $chain end]]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clk_net
    set previous [odb::dbNet_create $block "scan_lockup_${k}_q"]
    [$latch findITerm Q] connect $previous
    set apb_order [clear_end [walk [centre $latch] $apb_entries 0 0 $end_point]]
    set previous [thread $apb_order $previous "scan_apb_${k}"]
    incr count [llength $apb_order]
  }

  # scan_out was tied low in the RTL: its tie cell becomes the output buffer
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  place_near $buffer $end_point
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  lappend lengths $count
}

global_connect
utl::info FLW 963 "Stitched [llength $compute] clk and [llength $apb] apb_pclk scan registers of the top into $lanes segments of [join $lengths {, }] registers, the APB segment behind scan_lockup_$apb_chain."
