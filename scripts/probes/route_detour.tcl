# Probe: half-perimeter wire length of every signal net of a database
#
# Writes one line a signal net with two or more pins: name, HPWL in um over the
# pins' centres, pin count. scripts/probes/route_detour.py sets these against
# the routed lengths in the layout's DEF. Used for runs/flow_top_fourth.rst
# (the strip's detours). Not part of the flow.
#   ODB=build/flow/iqc_top/results/asap7/iqc_top/base/6_final.odb OUT=build/probe/hpwl.txt \
#     openroad -exit -no_init scripts/probes/route_detour.tcl

foreach name {ODB OUT} {
  if {![info exists ::env($name)]} { error "set $name" }
}
if {![file exists $::env(ODB)]} { error "missing $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set x0 ""; set pins 0
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x0 eq ""} { lassign [list $x $y $x $y] x0 y0 x1 y1 }
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    incr pins
  }
  if {$pins < 2} continue
  puts $out "[$net getName] [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}] $pins"
  incr count
}
close $out
puts "wrote $count nets to $::env(OUT)"
