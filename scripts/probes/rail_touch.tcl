# Probe: supply rail pieces on M1 and M2 that touch or overlap a macro
#
# Counts the top's VDD and VSS rail pieces on M1 and M2 whose box touches or
# overlaps the box of a tile or SRAM. Used for runs/flow_top_third.rst (the
# strip's edge rails). Not part of the flow.
#   ODB=build/flow/iqc_top/results/asap7/iqc_top/base/2_4_floorplan_pdn.odb \
#     openroad -exit -no_init scripts/probes/rail_touch.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "set ODB to a database of the top"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} { error "no macro in $::env(ODB)" }
set n 0
foreach netname {VDD VSS} {
  foreach sw [[$block findNet $netname] getSWires] {
    foreach b [$sw getWires] {
      if {[$b isVia]} continue
      set layer [[$b getTechLayer] getName]
      if {$layer ni {M1 M2}} continue
      foreach m $macros {
        set mb [$m getBBox]
        if {[$b xMin] <= [$mb xMax] && [$b xMax] >= [$mb xMin] && [$b yMin] <= [$mb yMax] && [$b yMax] >= [$mb yMin]} {
          incr n
          puts [format "%s %s x %.3f-%.3f y %.3f-%.3f touches %s" $netname $layer \
            [expr {[$b xMin] / 1000.0}] [expr {[$b xMax] / 1000.0}] \
            [expr {[$b yMin] / 1000.0}] [expr {[$b yMax] / 1000.0}] [$m getName]]
        }
      }
    }
  }
}
puts "$n rail pieces touch or overlap a macro"
