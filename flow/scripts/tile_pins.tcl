# Tile pins by edge, in the tile's own frame

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_x0 [ord::dbu_to_microns [$core xMin]]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Loop edge (south): every port but the neighbour buses
#
# Pins go on M5 tracks, two tracks apart, and keep clear of the M5 supply
# straps of tile_pdn.tcl so that every pin has a straight way into the core.
set track_pitch 0.048
set pin_pitch 0.096
set strap_offset 0.300
set strap_pitch 5.400
set strap_span 0.312
set strap_clearance 0.060
set corner_keepout 4.0

set slots {}
set x [expr {0.012 + ceil($corner_keepout / $track_pitch) * $track_pitch}]
while {$x < $die_width - $corner_keepout} {
  set in_strap [expr {fmod($x - $core_x0 - $strap_offset + $strap_pitch, $strap_pitch)}]
  if {$in_strap > $strap_span + $strap_clearance && $in_strap < $strap_pitch - $strap_clearance} {
    lappend slots $x
    set x [expr {$x + $pin_pitch}]
  } else {
    set x [expr {$x + $track_pitch}]
  }
}

set west_side [concat \
  [port_bits scan_in*] \
  [port_bits smp_*] \
  [port_bits phs_lane*] \
  [port_bits cfg_*] \
  [port_bits rst_n] \
  [lrange [port_bits tap_coef*] 0 [expr {[llength [port_bits tap_coef*]] / 2 - 1}]]]
set east_side [concat \
  [lrange [port_bits tap_coef*] [expr {[llength [port_bits tap_coef*]] / 2}] end] \
  [port_bits out_*] \
  [port_bits grd_*] \
  [port_bits scan_en] \
  [port_bits scan_out*]]

# clk takes the slot nearest the middle, the rest fan out from it
set middle 0
foreach slot $slots {
  if {abs($slot - $die_width / 2.0) < abs([lindex $slots $middle] - $die_width / 2.0)} {
    set middle [lsearch -exact $slots $slot]
  }
}
set west_count [llength $west_side]
set east_count [llength $east_side]
set spare [expr {[llength $slots] - 1 - $west_count - $east_count}]
if {$spare < 0 || $middle < $west_count || [llength $slots] - 1 - $middle < $east_count} {
  utl::error FLW 901 "Loop edge has [llength $slots] slots for [expr {$west_count + $east_count + 1}] pins."
}

# spread each side evenly over its slots
proc spread {names first last} {
  set count [llength $names]
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$first + int(floor(($last - $first) * ($i + 0.5) / $count))}]
    lappend placed [lindex $names $i] $index
  }
  return $placed
}

set pin_length 0.200
place_pin -pin_name clk -layer M5 -location [list [lindex $slots $middle] 0] \
  -pin_size [list 0.024 $pin_length] -force_to_die_boundary
foreach {name index} [spread $west_side 0 $middle] {
  place_pin -pin_name $name -layer M5 -location [list [lindex $slots $index] 0] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}
foreach {name index} [spread $east_side [expr {$middle + 1}] [llength $slots]] {
  place_pin -pin_name $name -layer M5 -location [list [lindex $slots $index] 0] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

# Neighbour buses: nbr_in on the west edge, nbr_out on the east edge
#
# Bit i of both buses sits at the same height, so that slot s of one tile's
# nbr_out meets slot s of the next tile's nbr_in straight across the channel.
# The buses start a little above the loop edge, which keeps the turn at the
# east end of the strip and the ring register's wires short.
set nbr_base [expr {0.012 + 63 * 0.048}]
set nbr_pitch 0.144
set nbr_in [port_bits nbr_in*]
set nbr_out [port_bits nbr_out*]
if {[llength $nbr_in] != [llength $nbr_out]} {
  utl::error FLW 902 "nbr_in has [llength $nbr_in] bits and nbr_out [llength $nbr_out]."
}
for {set i 0} {$i < [llength $nbr_in]} {incr i} {
  set y [expr {$nbr_base + $i * $nbr_pitch}]
  place_pin -pin_name [lindex $nbr_in $i] -layer M4 -location [list 0 $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  place_pin -pin_name [lindex $nbr_out $i] -layer M4 -location [list $die_width $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
}

utl::info FLW 903 "Placed [expr {$west_count + $east_count + 1}] loop-edge pins in [llength $slots] slots and [llength $nbr_in] neighbour pairs."
