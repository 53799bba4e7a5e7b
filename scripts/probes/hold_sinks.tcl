# Probe: the pins that the hold buffers in a box feed
#
# Follows each hold buffer (instance name hold*) that lies wholly inside the box
# X0..X1 (um), y = 80 to 100 um (the strip), through further hold buffers to
# the first other cell, and counts those cells' pins by register name and pin.
# Used for runs/flow_top_eighth.rst. Not part of the flow.
#   ODB=build/flow/iqc_top/results/asap7/iqc_top/base/4_cts.odb X0=140 X1=166 \
#     openroad -exit -no_init scripts/probes/hold_sinks.tcl

foreach name {ODB X0 X1} {
  if {![info exists ::env($name)]} { error "set $name" }
}
if {![file exists $::env(ODB)]} { error "missing $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
set x0 [ord::microns_to_dbu $::env(X0)]
set x1 [ord::microns_to_dbu $::env(X1)]
set y0 [ord::microns_to_dbu 80]
set y1 [ord::microns_to_dbu 100]
set sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next [[$load findITerm Y] getNet]
        break
      }
      set name [$load getName]
      regsub {\[.*$} $name "" name
      regsub {\$.*$} $name "" name
      dict incr sinks "$name/[[$iterm getMTerm] getName]"
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
}
foreach {sink count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $sinks]] {
  puts "$count $sink"
}
