# Clock tree and slack of the tile at one corner, in func mode

set corner $::env(CORNER_NAME)
set odb $::env(CLOCK_ODB)
set libs [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_${libs}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_db $odb

set ::clock_tree_built 1
read_sdc constraints/iqc_tile_func.sdc
set_propagated_clock [all_clocks]

# routed parasitics where the database is routed, else the placement estimate
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/scripts/tile_parasitics.tcl
  estimate_parasitics -placement
}

# clock network from the port: buffers, inverters and the clock gate
set block [ord::get_db_block]
set frontier [list [[$block findBTerm clk] getNet]]
set tree_pins {}
set sink_pins {}
while {[llength $frontier]} {
  set further {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        lappend tree_pins $name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sink_pins $name
      }
    }
  }
  set frontier $further
}

proc worst_slew {names} {
  set worst 0.0
  set where ""
  foreach name $names {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where $name
    }
  }
  return [list $worst $where]
}

set latencies {}
foreach name $sink_pins {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend latencies $arrival
  }
}
set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

lassign [worst_slew $tree_pins] tree_slew tree_where
lassign [worst_slew $sink_pins] sink_slew sink_where
puts [format "corner %s: %d tree pins, %d register clock pins" $corner [llength $tree_pins] [llength $sink_pins]]
puts [format "insertion delay: mean %.1f ps, min %.1f, max %.1f, spread %.1f" \
  $mean [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
puts [format "mean clock arrival (signoff's definition): %.1f ps" [mean_clock_arrival clk]]
puts [format "worst clock slew: %.1f ps at register %s, %.1f ps in the tree at %s" $sink_slew $sink_where $tree_slew $tree_where]
report_clock_skew -setup
report_clock_skew -hold

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
