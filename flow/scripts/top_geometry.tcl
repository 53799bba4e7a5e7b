# Top floorplan geometry, shared by the pin, macro and grid scripts
#
# Everything follows from the core, the tile master and the widths set in
# flow/iqc_top/config.mk: two rows of four tiles, the strip between them, the
# west column and the east margin.

# ORFS sources hooks inside a procedure, and the procedures below read these
global block core_x0 core_y0 core_x1 core_y1 die_width die_height
global tile_width tile_height channel west_width capture_channel
global row_x0 south_y north_y strip_y0 strip_y1 strip_middle rows_x1 centre_channel_x
global east_column_width east_column_height

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set tile_master [[ord::get_db] findMaster iqc_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set channel $::env(IQC_CHANNEL)
set west_width $::env(IQC_WEST)
set capture_channel $::env(IQC_CAPTURE_CHANNEL)

# rows: the north row is flush with the core top, the south row with its bottom
set row_x0 [expr {$core_x0 + $west_width}]
set south_y [expr {$core_y0}]
set north_y [expr {$core_y1 - $tile_height}]
set strip_y0 [expr {$south_y + $tile_height}]
set strip_y1 [expr {$north_y}]
set strip_middle [expr {($strip_y0 + $strip_y1) / 2.0}]
set rows_x1 [expr {$row_x0 + 4 * $tile_width + 3 * $channel}]

# east margin: routing only, apart from the strip and a column at the core's
# edge above it for the first TX register
set east_column_width $::env(IQC_EAST_COLUMN_WIDTH)
set east_column_height $::env(IQC_EAST_COLUMN_HEIGHT)

# lower-left corner of column k (0 is the west end)
proc tile_column_x {k} {
  global row_x0 tile_width channel
  return [expr {$row_x0 + $k * ($tile_width + $channel)}]
}

# centre of the channel between the two middle columns
set centre_channel_x [expr {[tile_column_x 2] - $channel / 2.0}]

# pins on a straight stretch of one edge, spread evenly on the layer's tracks
proc place_pin_group {names edge layer from to} {
  global die_width die_height
  set routing_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$routing_layer getPitch]]
  set width [ord::dbu_to_microns [$routing_layer getWidth]]
  set count [llength $names]
  set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    utl::error FLW 920 "No room for $count pins on $edge between $from and $to um."
  }
  set position [expr {$from + ($to - $from - $step * ($count - 1)) / 2.0}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position]; set size [list 0.2 $width] }
      east { set location [list $die_width $position]; set size [list 0.2 $width] }
      south { set location [list $position 0]; set size [list $width 0.2] }
      north { set location [list $position $die_height]; set size [list $width 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
