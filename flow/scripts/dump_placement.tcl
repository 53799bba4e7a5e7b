# Outlines of a placed database as text, for layout_image.py

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "iqc_tile" ? "tile" : "ram"}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line keepout [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $out [box_line pin $box]
      }
    }
  }
}
close $out
