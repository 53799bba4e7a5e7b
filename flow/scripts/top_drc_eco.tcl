# Top: the detailed route's last violations, by ECO on the routed database
#
# Run twice (IQC_DRC_ECO_PASS):
#
#   rip:   read 5_2_route.odb and a report of the violations that the detailed
#          router left (IQC_DRC_ECO_REPORT, in the reports folder), take the
#          wires away from every signal net that a violation names, and from
#          the signal nets with a wire within IQC_DRC_ECO_HALO um of it on
#          the same layer. With IQC_DRC_ECO_MOVE above 0, the cells with a pin
#          on a named net within that many um of a violation are moved out of
#          a keep-out box of that reach round it by the legalizer, every other
#          cell keeping its place, and the nets of the moved cells lose their
#          wires too and get new global routes. Writes 5_2_drc_eco.odb; the
#          database it read is kept as 5_2_route_pre_eco.odb.
#   route: read 5_2_drc_eco.odb and run the detailed router on it; write
#          5_2_route.odb and the report 5_route_drc_eco.rpt.
#
# Read back from its database, the router keeps the wires it finds and
# searches where wires are missing or a violation stands (top_route_eco.tcl):
# on flowR2's route, with the wires of the 6 nets of its 5 violations taken
# away, its first pass read 175 violations and its tenth 2
# (runs/flow_top_twelfth.rst).

source $::env(SCRIPTS_DIR)/load.tcl

set pass $::env(IQC_DRC_ECO_PASS)
if {$pass ni {rip route}} {
  utl::error FLW 1008 "IQC_DRC_ECO_PASS is $pass, not rip or route."
}

if {$pass eq "route"} {
  load_design 5_2_drc_eco.odb 5_1_grt.sdc
  # pins on which a route pass of this database stopped without an access
  # point (DRT-1231, listed by make's drc_eco_route): their nets lose their
  # wires too
  set pins_file $::env(REPORTS_DIR)/5_route_drc_eco_pins.txt
  if {[file exists $pins_file]} {
    set block [ord::get_db_block]
    set f [open $pins_file]
    while {[gets $f pin] >= 0} {
      set pin [string trim $pin]
      if {$pin eq ""} {
        continue
      }
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 1046 "Pin $pin of $pins_file: no such instance."
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1047 "Pin $pin of $pins_file: no such pin or no net on it."
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 1048 "Pin $pin had no access point: net [$net getName] loses its wires."
    }
    close $f
  }
  # the router's settings of the first detailed route (the flow's
  # detail_route.tcl), with this stage's last pass
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
    -droute_end_iter $::env(IQC_DRC_ECO_END_ITERATION)]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  log_cmd detailed_route {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 1007 "The ECO route left nets unrouted."
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

foreach name {IQC_DRC_ECO_REPORT IQC_DRC_ECO_MOVE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1014 "$name is not set (make top-route sets it for each round)."
  }
}
set report $::env(REPORTS_DIR)/$::env(IQC_DRC_ECO_REPORT)
if {![file exists $report]} {
  utl::error FLW 1001 "No detailed-route report $report to read."
}
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(IQC_DRC_ECO_HALO) * $dbu)}]

# violation records: a type line, a srcs line and a bbox line each
proc iqc_read_violations {report} {
  set violations {}
  set f [open $report]
  set type ""
  set srcs {}
  while {[gets $f line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^srcs:(.*)$} $line -> list]} {
      set srcs [regexp -all -inline {\S+} $list]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend violations [list $type $srcs $x0 $y0 $x1 $y1 $layer]
    } else {
      utl::error FLW 1002 "Unparsed line in $report: $line"
    }
  }
  close $f
  return $violations
}

set violations [iqc_read_violations $report]
set nets [dict create]
set boxes {}
set spots {}
foreach violation $violations {
  lassign $violation type srcs x0 y0 x1 y1 layer
  set named 0
  set spot_nets {}
  foreach src $srcs {
    if {![regexp {^net:(.*)$} $src -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 1003 "Violation names net $name, which is not in the database."
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] $net
    lappend spot_nets $net
    incr named
  }
  lappend spots [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                   [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $spot_nets]
  utl::info FLW 1004 "$type on $layer at ($x0, $y0) - ($x1, $y1): $named signal nets named."
  lappend boxes [list $layer [expr {round($x0 * $dbu) - $halo}] [expr {round($y0 * $dbu) - $halo}] \
                   [expr {round($x1 * $dbu) + $halo}] [expr {round($y1 * $dbu) + $halo}]]
}
if {[llength $violations] == 0} {
  utl::error FLW 1005 "$report lists no violation: nothing for the ECO to do."
}

# nets with a wire segment on the violation's layer within the halo
if {$halo > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        foreach box $boxes {
          lassign $box blayer bx0 by0 bx1 by1
          if {$blayer eq $layer && [$shape xMax] >= $bx0 && [$shape xMin] <= $bx1 &&
              [$shape yMax] >= $by0 && [$shape yMin] <= $by1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict set nets [$net getName] $net
    }
  }
}

# Cells to move: a pin on a named net, within the reach of the violation
set reach [expr {round($::env(IQC_DRC_ECO_MOVE) * $dbu)}]
set movers [dict create]
set keepouts {}
if {$reach > 0} {
  foreach spot $spots {
    lassign $spot x0 y0 x1 y1 spot_nets
    set kx0 [expr {$x0 - $reach}]
    set ky0 [expr {$y0 - $reach}]
    set kx1 [expr {$x1 + $reach}]
    set ky1 [expr {$y1 + $reach}]
    set found 0
    foreach net $spot_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMax] >= $kx0 && [$box xMin] <= $kx1 && [$box yMax] >= $ky0 && [$box yMin] <= $ky1} {
          dict set movers [$inst getName] $inst
          incr found
        }
      }
    }
    if {$found} {
      lappend keepouts [list $kx0 $ky0 $kx1 $ky1]
    }
  }
}

if {[dict size $movers]} {
  # the global router learns the moved cells' nets, on the tiles'
  # global-route abstract as in the global route
  set ::iqc_grt_liberty 1
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  set before [dict create]
  dict for {name inst} $movers {
    dict set before $name [$inst getLocation]
  }
  set blockages {}
  foreach box $keepouts {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {20 5}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose
  dict for {name inst} $movers {
    lassign [dict get $before $name] x y
    lassign [$inst getLocation] nx ny
    utl::info FLW 1009 "Moved $name from ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) to ([expr {$nx / double($dbu)}], [expr {$ny / double($dbu)}])."
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_drc_eco.rpt
  iqc_restore_tile_abstract
}

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1006 "[llength $violations] violations, [dict size $movers] cells moved: [dict size $nets] signal nets lose their detailed wires ([join [dict keys $nets] {, }])."

file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_2_drc_eco.odb
