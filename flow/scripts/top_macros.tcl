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

# Channels between tiles carry wires only
set channel_count 0
foreach row_y [list $south_y $north_y] {
  for {set k 0} {$k < 3} {incr k} {
    set x0 [expr {[tile_column_x $k] + $tile_width}]
    set x1 [tile_column_x [expr {$k + 1}]]
    odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $row_y] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$row_y + $tile_height}]]
    incr channel_count
  }
}

utl::info FLW 931 "Placed [llength [instances_of iqc_tile]] tiles, [llength $capture] capture RAMs, [llength $history] history RAM and $channel_count channel keep-outs."
