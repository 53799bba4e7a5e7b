# Probe: cell area against row area in 10 um steps along the strip
#
# Prints x:percent for each 10 um of the strip's rows (y = STRIP_Y0 to STRIP_Y1
# um), counting every placed cell but fillers and taps. Used for
# runs/flow_top_fifth.rst. Not part of the flow.
#   ODB=build/flow/iqc_top/results/asap7/iqc_top/base/4_cts.odb STRIP_Y0=84 STRIP_Y1=96.5 \
#     openroad -exit -no_init scripts/probes/strip_density.tcl

foreach name {ODB STRIP_Y0 STRIP_Y1} {
  if {![info exists ::env($name)]} { error "set $name" }
}
if {![file exists $::env(ODB)]} { error "missing $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
set y0 [ord::microns_to_dbu $::env(STRIP_Y0)]
set y1 [ord::microns_to_dbu $::env(STRIP_Y1)]
set step [ord::microns_to_dbu 10]

array set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $y0 || [$box yMax] > $y1} {
    continue
  }
  set site [[$row getSite] getWidth]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
    set bin [expr {$x / $step}]
    if {![info exists rows($bin)]} { set rows($bin) 0 }
    set rows($bin) [expr {$rows($bin) + $site * [$box dy]}]
  }
}
if {[array size rows] == 0} {
  error "no rows between y = $::env(STRIP_Y0) and $::env(STRIP_Y1) um"
}

array set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $y0 || [$box yMax] > $y1} {
    continue
  }
  set bin [expr {[$box xMin] / $step}]
  if {![info exists cells($bin)]} { set cells($bin) 0 }
  set cells($bin) [expr {$cells($bin) + [$box getDX] * [$box getDY]}]
}

set line {}
foreach bin [lsort -integer [array names rows]] {
  set area [expr {[info exists cells($bin)] ? $cells($bin) : 0}]
  lappend line [format "%d:%.0f" [expr {$bin * 10}] [expr {100.0 * $area / $rows($bin)}]]
}
puts [join $line " "]
