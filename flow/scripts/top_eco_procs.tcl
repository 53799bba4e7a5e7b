# Top: procedures shared by the ECOs that add or size cells on the detailed
# route (top_split_eco.tcl, top_hold_eco.tcl, top_tileclock_eco.tcl). They stand apart from top_paths.tcl,
# which the clock tree's stages read too, so that a change here reruns only
# the post-route stages.

# The routed database with the parasitics extracted from it (the
# threshold-voltage ECO's extract pass), for the ECOs on the detailed route
proc iqc_load_extracted_route {} {
  load_design 5_2_route.odb 5_1_grt.sdc
  iqc_read_rvt_liberty
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/5_2_route.spef
}

# The kit's regular-threshold Liberty at each corner, read once: with
# always = 1, or when the design holds any of its cells. The swaps in place
# (top_holdswap_eco.tcl) bring them in, and the flow's corners do not list
# them; a stage after the swaps that timed without them read flowAA's worst
# hold endpoint at +7.0 ps, where the final report and sign-off read -27 ps
# (runs/flow_top_nineteenth.rst).
proc iqc_read_rvt_liberty {{always 0}} {
  if {[llength [get_lib_cells -quiet */*_ASAP7_75t_R]] > 0} {
    return
  }
  set needed $always
  if {!$needed} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        set needed 1
        break
      }
    }
  }
  if {!$needed} {
    return
  }
  foreach lib $::env(IQC_RVT_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(IQC_RVT_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# The first library cell of a setting's name; the setting and the message
# number name the miss
proc iqc_lib_cell {name setting id} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    utl::error FLW $id "$setting: no cell $name."
  }
  return [lindex $cells 0]
}

# Legalize the given cells alone: every other placed cell is held where it
# stands, so that its nets keep their wires, and none goes into the ECOs'
# keep-out box
proc iqc_legalize_only {insts displacement} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  # the ECOs' keep-out box takes no cell: a placement blockage while legalizing
  set box [iqc_eco_keepout]
  set blockage ""
  if {[llength $box]} {
    set blockage [odb::dbBlockage_create $block {*}$box]
  }
  detailed_placement -max_displacement $displacement
  if {$blockage ne ""} {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the detailed wires away from the named nets; returns how many had any
proc iqc_drop_wires {names} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

# The box (x0 y0 x1 y1, database units) of IQC_ECO_KEEPOUT (um; empty for
# none), where the ECOs add or grow no cell: the detailed router could not
# clear the strip's rows at x = 130 to 150 um once cells were added there
# (flowT, flowR2k; runs/flow_top_thirteenth.rst)
proc iqc_eco_keepout {} {
  if {![info exists ::env(IQC_ECO_KEEPOUT)] || [llength $::env(IQC_ECO_KEEPOUT)] != 4} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap v $::env(IQC_ECO_KEEPOUT) {expr {round($v * $dbu)}}]
}

proc iqc_in_box {box x y} {
  if {[llength $box] != 4} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# The end of an ECO that adds or moves cells between global_route
# -start_incremental and here: the cells legalized alone (iqc_legalize_only),
# the incremental global route finished (its congestion report named after
# the ECO), the tiles given their own abstract back, and the wires of the
# changed nets taken away; returns those nets, each once
proc iqc_eco_route_changed {insts displacement eco changed} {
  iqc_legalize_only $insts $displacement
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco}_eco.rpt
  iqc_restore_tile_abstract
  set changed [lsort -unique $changed]
  iqc_drop_wires $changed
  return $changed
}
