# Probe: a copy of a routed top with the supply straps of one layer widened
#
# Adds, over every VDD and VSS strap of LAYER, a strap GROW um wider on each
# side, and writes the copy. The copy is for a what-if of the static drop only
# (it breaks the layer's spacing rules). Used for runs/flow_top_fifth.rst. Not
# part of the flow.
#   IN=build/signoff/iqc_top/layout/final.odb LAYER=M9 GROW=0.8 OUT=build/probe/m9.odb \
#     openroad -exit -no_init scripts/probes/widen_straps.tcl

foreach name {IN LAYER GROW OUT} {
  if {![info exists ::env($name)]} { error "set $name" }
}
if {![file exists $::env(IN)]} { error "missing $::env(IN)" }
read_db $::env(IN)
set block [ord::get_db_block]
set grow [ord::microns_to_dbu $::env(GROW)]
set count 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(LAYER)} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]} {
        odb::dbSBox_create $swire $layer [expr {[$box xMin] - $grow}] [$box yMin] [expr {[$box xMax] + $grow}] [$box yMax] STRIPE
      } else {
        odb::dbSBox_create $swire $layer [$box xMin] [expr {[$box yMin] - $grow}] [$box xMax] [expr {[$box yMax] + $grow}] STRIPE
      }
      incr count
    }
  }
}
if {$count == 0} {
  error "no $::env(LAYER) straps on VDD or VSS"
}
puts "widened $count $::env(LAYER) straps by $::env(GROW) um a side"
write_db $::env(OUT)
