# Probe of the global router's resources on the top's clock-tree database
#
# One global route without congestion iterations; its GRT-0053 table gives each
# layer's resources. PROBE picks what is taken out first:
#   as_routed     nothing
#   no_pads       the grid's non-via M6 shapes
#   no_swires     every special wire
#   no_cells      the standard cells
#   no_tiles      the eight tiles
#   grt_abstract  tiles on their global-route abstract (flow/scripts/top_pre_grt.tcl)
# Used for runs/flow_top_route.rst (cause of the overflow). Not part of the flow.
#   PROBE=no_tiles openroad -exit -no_init scripts/probes/grt_m6_capacity.tcl
# Reads build/flow/iqc_top/results/asap7/iqc_top/base/4_cts.odb unless PROBE_ODB is set.

set odb build/flow/iqc_top/results/asap7/iqc_top/base/4_cts.odb
if {[info exists ::env(PROBE_ODB)]} { set odb $::env(PROBE_ODB) }
if {![file exists $odb]} { error "missing $odb" }
read_db $odb
set block [ord::get_db_block]
set probe $::env(PROBE)
set n 0
switch $probe {
  as_routed {}
  no_pads {
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach sw [$net getSWires] {
        foreach b [$sw getWires] {
          if {![$b isVia] && [[$b getTechLayer] getName] eq "M6"} { odb::dbSBox_destroy $b; incr n }
        }
      }
    }
  }
  no_swires {
    foreach net [$block getNets] {
      if {[$net isSpecial]} { foreach sw [$net getSWires] { odb::dbSWire_destroy $sw; incr n } }
    }
  }
  no_cells {
    foreach i [$block getInsts] {
      if {[[$i getMaster] isCore]} { odb::dbInst_destroy $i; incr n }
    }
  }
  no_tiles {
    foreach i [$block getInsts] {
      if {[[$i getMaster] getName] eq "iqc_tile"} { odb::dbInst_destroy $i; incr n }
    }
  }
  grt_abstract {
    set ::env(RESULTS_DIR) [file dirname $odb]
    if {![info exists ::env(ADDITIONAL_LEFS)]} {
      set ::env(ADDITIONAL_LEFS) build/flow/iqc_tile/views/iqc_tile.lef
    }
    source flow/scripts/top_pre_grt.tcl
  }
  default { error "unknown PROBE $probe" }
}
puts "PROBE $probe: $n objects removed"
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -signal M2-M7
set_thread_count 2
global_route -congestion_iterations 0 -verbose -allow_congestion
