# A deliberately broken copy of the placed tile, to show that
# check_floorplan.tcl fails on it: clk leaves the loop edge and one bit of
# nbr_out leaves the height of its nbr_in twin.

read_db $::env(BROKEN_FROM)
set block [ord::get_db_block]
set die [$block getDieArea]

foreach {name x y} [list clk 0 [expr {[$die yMax] / 2}] "nbr_out\[0\]" [$die xMax] [expr {[$die yMax] - 2000}]] {
  foreach bpin [[$block findBTerm $name] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    if {$x == 0} {
      odb::dbBox_create $bpin $layer 0 $y $height [expr {$y + $width}]
    } else {
      odb::dbBox_create $bpin $layer [expr {$x - $width}] $y $x [expr {$y + $height}]
    }
  }
}
write_db $::env(BROKEN_TO)
