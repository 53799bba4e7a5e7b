# Probe: cell area against row area in a box, with the cells by function
#
# Counts every placed core cell that lies wholly inside the box X0..X1, Y0..Y1
# (um), and the row area inside it. Used for runs/flow_top_eighth.rst. Not part
# of the flow.
#   ODB=build/flow/iqc_top/results/asap7/iqc_top/base/5_1_grt.odb X0=140 X1=166 Y0=80 Y1=100 \
#     openroad -exit -no_init scripts/probes/box_cells.tcl

foreach name {ODB X0 X1 Y0 Y1} {
  if {![info exists ::env($name)]} { error "set $name" }
}
if {![file exists $::env(ODB)]} { error "missing $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
set x0 [ord::microns_to_dbu $::env(X0)]
set x1 [ord::microns_to_dbu $::env(X1)]
set y0 [ord::microns_to_dbu $::env(Y0)]
set y1 [ord::microns_to_dbu $::env(Y1)]
set area 0
set count 0
set functions [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    continue
  }
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set area [expr {$area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
  incr count
  regsub {x\d.*$} [$master getName] "" function
  dict incr functions $function
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$dx > 0 && $dy > 0} {
    set rows [expr {$rows + $dx * double($dy)}]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "cells %d, cell area %.1f um2, row area %.1f um2" $count [expr {$area / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}]]
puts [lrange [lsort -stride 2 -index 1 -integer -decreasing [dict get $functions]] 0 39]
