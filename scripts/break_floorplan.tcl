# A deliberately broken copy of a placed database, to show that
# check_floorplan.tcl fails on it. In the tile, clk leaves the loop edge and
# one bit of nbr_out leaves the height of its nbr_in twin. In the top, a row
# crosses the east keep-out, one flop of the east TX stage leaves its column
# for the strip, unfixed, and the history RAM loses its mirror. The top's
# break serves its floorplan and its placed database alike.

read_db $::env(BROKEN_FROM)
set block [ord::get_db_block]
set die [$block getDieArea]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iqc_tile"} {
    lappend tiles $inst
  }
}

if {[llength $tiles] == 0} {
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
} else {
  # a row in the east margin beside the lowest tile of the east column
  set margin_x0 [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set sites [expr {([[$block getCoreArea] xMax] - $margin_x0) / [$site getWidth]}]
  odb::dbRow_create $block broken_east $site $margin_x0 [expr {[[$block getCoreArea] yMin] + 2700}] \
    R0 HORIZONTAL $sites [$site getWidth]

  foreach inst [$block getInsts] {
    if {[string match u_tx_pipe.east* [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
      break
    }
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setPlacementStatus $status
    }
  }
}
write_db $::env(BROKEN_TO)
