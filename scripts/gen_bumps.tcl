# Feed points of the top's static drop analysis, one set for each bump
#
# Writes the [power] sources of the top's sign-off configuration from the
# bump array of the specification (Power grid and bumps): 16 um pads, rows
# 50 um apart from y = 15 um, columns 25 um apart from x = 30 um with VDD and
# VSS alternating, VDD first. A bump feeds the grid at each M9 strap of its
# net under its pad, at the pad's centre line.
#
#   BUMP_ODB=<routed top> BUMP_TOML=signoff/iqc_top.bumps.toml openroad -exit -no_init scripts/gen_bumps.tcl

set pad 16.0
set row_pitch 50.0
set row_start 15.0
set column_pitch 25.0
set column_start 30.0

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# M9 straps of each supply, as x spans
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M9"} {
        lappend straps($name) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
  if {[llength $straps($name)] == 0} {
    error "no M9 straps on $name"
  }
}

foreach name {VDD VSS} {
  set points($name) {}
  set bumps($name) 0
}
for {set row 0} {$row_start + $row * $row_pitch + $pad / 2 <= $die_height} {incr row} {
  set y [expr {$row_start + $row * $row_pitch}]
  for {set column 0} {$column_start + $column * $column_pitch + $pad / 2 <= $die_width} {incr column} {
    set x [expr {$column_start + $column * $column_pitch}]
    set name [expr {$column % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($name) {
      lassign $strap x0 x1
      if {$x1 > $x - $pad / 2 && $x0 < $x + $pad / 2} {
        lappend points($name) [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $y]
        incr fed
      }
    }
    if {$fed == 0} {
      error "bump at $x $y on $name has no strap under its pad"
    }
    incr bumps($name)
  }
}

set out [open $::env(BUMP_TOML) w]
puts $out "# Bump feed points of the top, written by scripts/gen_bumps.tcl from [file tail $::env(BUMP_ODB)]"
puts $out "# $bumps(VDD) VDD and $bumps(VSS) VSS bumps, 16 um pads at 50 um rows and 25 um columns"
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \["
  foreach point $points($name) {
    puts $out "  $point,"
  }
  puts $out "\]"
}
close $out
puts "bumps: $bumps(VDD) VDD with [llength $points(VDD)] points, $bumps(VSS) VSS with [llength $points(VSS)] points"
