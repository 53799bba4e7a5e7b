# Probe of the supply rails on the strip's two edges of the routed top
#
# For VSS and VDD at y = 85.32 and 95.04 um (or the heights in PROBE_Y): the M1 and M2 rail pieces there and
# the number of vias on them. Used for runs/signoff_top.rst (the IR miss). Not
# part of the flow.
#   openroad -exit -no_init scripts/probes/strip_rails.tcl

set odb build/flow/iqc_top/results/asap7/iqc_top/base/6_final.odb
if {[info exists ::env(PROBE_ODB)]} { set odb $::env(PROBE_ODB) }
if {![file exists $odb]} { error "missing $odb" }
set rail_ys {85.32 95.04}
if {[info exists ::env(PROBE_Y)]} { set rail_ys $::env(PROBE_Y) }
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach netname {VSS VDD} {
  set net [$block findNet $netname]
  foreach y_um $rail_ys {
    set ytarget [expr {round($y_um * $dbu)}]
    set rails {}
    set vias 0
    set via_x {}
    foreach sw [$net getSWires] {
      foreach b [$sw getWires] {
        set yc [expr {([$b yMin] + [$b yMax]) / 2}]
        if {abs($yc - $ytarget) > 20} continue
        if {[$b isVia]} {
          incr vias
          lappend via_x [format %.2f [expr {[$b xMin] / double($dbu)}]]
        } elseif {[[$b getTechLayer] getName] in {M1 M2}} {
          lappend rails "[[$b getTechLayer] getName] [expr {[$b xMin] / double($dbu)}]-[expr {[$b xMax] / double($dbu)}]"
        }
      }
    }
    puts "$netname y=$y_um: rails {$rails}, $vias vias at x [lsort -unique -real $via_x]"
  }
}
