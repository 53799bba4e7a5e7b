# Tiles, SRAMs and channel keep-outs

source $::env(IQC_FLOW)/top_geometry.tcl

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Tiles: lanes 0 to 3 west to east in the north row, lanes 7 to 4 west to
# east in the south row, turned R180 so that every loop edge faces the strip
foreach inst [instances_of iqc_tile] {
  if {![regexp {u_tile_([0-7])$} [$inst getName] -> lane]} {
    utl::error FLW 930 "Tile instance [$inst getName] has no lane number."
  }
  if {$lane < 4} {
    place_fixed $inst [tile_column_x $lane] $north_y R0
  } else {
    place_fixed $inst [tile_column_x [expr {7 - $lane}]] $south_y R180
  }
}

# Capture RAMs in the north of the west column, pin edges facing each other
# across a shared channel: RAM 0 mirrored on the west, RAM 1 as drawn east of it
set capture [instances_of fakeram_256x128]
set capture_master [[lindex $capture 0] getMaster]
set capture_width [ord::dbu_to_microns [$capture_master getWidth]]
set capture_y [expr {$core_y1 - [ord::dbu_to_microns [$capture_master getHeight]]}]
place_fixed [lindex $capture 0] $core_x0 $capture_y MY
place_fixed [lindex $capture 1] [expr {$core_x0 + $capture_width + $capture_channel}] $capture_y R0

# History RAM in the south of the west column, mirrored so that its pins face
# its own channel towards the tiles
set history [instances_of fakeram7_64x256]
place_fixed [lindex $history 0] $core_x0 $core_y0 MY

# Keep-outs carry wires only and have no rows, so nothing can be placed in
# them. They are not placement blockages, because global placement counts
# every blockage as fixed area inside each region, which sent the loop core's
# region to a negative density (GPL-0305).
proc keep_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $x0]
  set bottom [ord::microns_to_dbu $y0]
  set right [ord::microns_to_dbu $x1]
  set top [ord::microns_to_dbu $y1]

  set crossed {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $top && [$box yMax] > $bottom && [$box xMin] < $right && [$box xMax] > $left} {
      lappend crossed $row
    }
  }
  foreach row $crossed {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$row_x0 + (($right - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_x1 - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
    }
  }
  return [llength $crossed]
}

# channels between tiles
set cut 0
foreach row_y [list $south_y $north_y] {
  for {set k 0} {$k < 3} {incr k} {
    incr cut [keep_out [expr {[tile_column_x $k] + $tile_width}] $row_y [tile_column_x [expr {$k + 1}]] \
      [expr {$row_y + $tile_height}]]
  }
}

# The strip's outermost rows stop short of the tiles' edges by one row: their
# rails would run along the tiles' edges, touch the tiles' M2 obstructions and
# find no strap to drop to, since the M5 straps end at the tiles. The cut
# reaches the rows' halo beyond the outer tiles, so that the rails left in the
# west column and the east margin end short of the tiles' corners.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getBBox] dy]]
set edge_x0 [expr {$row_x0 - $::env(MACRO_ROWS_HALO_X)}]
set edge_x1 [expr {$rows_x1 + $::env(MACRO_ROWS_HALO_X)}]
incr cut [keep_out $edge_x0 $strip_y0 $edge_x1 [expr {$strip_y0 + $row_height}]]
incr cut [keep_out $edge_x0 [expr {$strip_y1 - $row_height}] $edge_x1 $strip_y1]

# East margin: only the strip's end and the TX column at the core's edge
set column_x0 [expr {$core_x1 - $east_column_width}]
set column_y1 [expr {$strip_y1 + $east_column_height}]
incr cut [keep_out $rows_x1 $core_y0 $core_x1 $strip_y0]
incr cut [keep_out $rows_x1 $column_y1 $core_x1 $core_y1]
incr cut [keep_out $rows_x1 $strip_y1 $column_x0 $column_y1]

utl::info FLW 931 "Placed [llength [instances_of iqc_tile]] tiles, [llength $capture] capture RAMs and [llength $history] history RAM, cut $cut rows at the keep-outs."

source $::env(IQC_FLOW)/top_loop_core.tcl
