# Flat timing of iqc_top with every tile expanded, one mode and one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set judged $::env(FLAT_CHECK)
set session_dir $::env(FLAT_SESSION_DIR)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_estimated $::env(FLAT_TOP_ESTIMATED)
set omitted [expr {[info exists ::env(FLAT_OMIT_SPEF)] ? $::env(FLAT_OMIT_SPEF) : ""}]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set rams {fakeram_256x128 fakeram7_64x256}

file mkdir $session_dir
set summary [open $session_dir/summary.txt w]
proc record {key value} {
  puts $::summary [list $key $value]
  flush $::summary
}

set started [clock seconds]
proc step {label} {
  puts "\[[expr {[clock seconds] - $::started}] s\] $label"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# inputs
set cell_libs {}
# regular threshold too: the top's hold ECO swaps cells to it; the kit's
# later fast-corner copy of one regular-threshold library is left out
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob -nocomplain $nldm/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {![string match *_250407.lib* $lib]} {
      lappend cell_libs $lib
    }
  }
}
if {[llength $cell_libs] != 15} {
  error "expected 15 cell libraries for $corner, found [llength $cell_libs]"
}
set ram_libs {}
foreach ram $rams {
  lappend ram_libs $nldm/$ram.lib
}
foreach file [list {*}$ram_libs $top_netlist $top_spef $tile_netlist $tile_spef] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

puts "mode $mode, corner $corner, judged on [dict get {setup {setup at this corner} hold {hold at this corner} clock {annotation and clock arrival only}} $judged]"
foreach {label file} [list "top netlist" $top_netlist "top parasitics" $top_spef "tile netlist" $tile_netlist "tile parasitics" $tile_spef] {
  puts [format "%-16s %s (%s)" $label $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]]
}
if {$top_estimated} {
  puts "NOTE the top's parasitics are a placement estimate, not an extraction"
}
puts "NOTE the SRAMs have a typical view only, read at every corner"
record mode $mode
record corner $corner
record check $judged
record top_estimated $top_estimated

# the cell libraries warn about timing groups on output pins (STA-1212)
step "reading libraries and netlists"
suppress_msg 1212
foreach lib [list {*}$cell_libs {*}$ram_libs] {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes iqc_top

step "reading parasitics"

# The top's SPEF goes first. The reader joins a tile's port nets to the top
# net that it finds at the tile's pin, and it would replace a tile's part if
# the top came later.
read_spef $top_spef
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == iqc_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  error "expected 8 tile instances, found [llength $tiles]"
}
foreach tile $tiles {
  if {$tile in $omitted} {
    puts "NOTE $tile is read without parasitics"
    continue
  }
  read_spef -path $tile $tile_spef
}

step "reading constraints"
set ::clock_tree_built 1
read_sdc constraints/iqc_top_$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift. The case analysis is moved
# from the scan_en port to the scan registers' SE pins, so the clock gates
# see SE as a timed input and pass the clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {![string match ICG* [get_name [[$pin instance] liberty_cell]]]} {
      lappend enables $pin
    }
  }
  set_case_analysis 1 $enables
  puts "NOTE shift: scan_en held at 1 on [llength $enables] scan register SE pins, not on the clock gates"
}

# Parasitic annotation
#
# CTS dummy loads (clkload*) and unused input ports drive no load, yet are
# listed as unannotated drivers. They are counted apart, and every other
# driver must be annotated on all of its loads.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

step "checking annotation"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $annotation] != 2} {
  error "report_parasitic_annotation gave no counts: $annotation"
}
set loadless 0
set unannotated {}
set partial {}
set section unannotated
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
    } elseif {[load_count $name] == 0} {
      incr loadless
    } else {
      lappend unannotated $name
    }
  }
}
puts "\nParasitic annotation"
puts "  drivers without parasitics: [llength $unannotated]"
puts "  drivers with loads left out: [llength $partial]"
puts "  drivers without a load (not counted): $loadless"
foreach name [lrange $unannotated 0 19] {
  puts "    unannotated $name"
}
foreach name [lrange $partial 0 19] {
  puts "    partial $name"
}
set listing [open $session_dir/unannotated.txt w]
puts $listing $annotation
close $listing
record unannotated [llength $unannotated]
record partial [llength $partial]
record loadless $loadless

# Slack
proc slack_figures {side} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violating [sta::endpoint_violation_count $side]
  return [list $worst $total $violating]
}

set verdict {}
set sides [dict get {setup max hold min clock {max min}} $judged]
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  lassign [slack_figures $side] worst total violating
  puts [format "\n%s at %s: worst %s ps, total %s ps, %d violating endpoints" \
    $check $corner [ps $worst] [ps $total] $violating]
  record ${check}_worst_ps [ps $worst]
  record ${check}_total_ps [ps $total]
  record ${check}_violating $violating
  if {$judged ne "clock" && $worst < 0.0} {
    lappend verdict "$check slack [ps $worst] ps"
  }

  if {$judged eq "clock"} continue

  puts "\nWorst $check endpoints by path group"
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  puts "Worst $check path of each group"
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1

  # the neighbour chain: slot 1 and up of every tile's nbr_out is a feedthrough
  puts "Worst $check path through a neighbour feedthrough"
  set feedthroughs [get_pins -filter "direction == output" [lmap tile $tiles {string cat $tile/nbr_out*}]]
  set feedthroughs [lmap pin $feedthroughs {
    expr {[regexp {\[(\d+)\]$} [get_full_name $pin] -> bit] && $bit >= 40 ? $pin : [continue]}
  }]
  report_checks -path_delay $side -through $feedthroughs -fields {slew cap} -digits 1
}

# Clock arrival at the register clock pins
#
# Latencies are those of the port budgets' reference: the active edge at each
# register, midway between early and late.
step "measuring clock arrival"
set clock_report [open $session_dir/clock.txt w]
proc clock_line {line} {
  puts $line
  puts $::clock_report $line
}
set reference [format %.1f [mean_clock_arrival clk]]
clock_line "\nClock arrival at register clock pins, corner $corner (ps)"
clock_line "  mean over every clk register, as the SDC's port budgets take it: $reference"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  clock_line "  port reference for [lindex [split $key ,] 0]: [lindex [split $key ,] 1]"
}
record clk_mean_ps $reference

set csv [open $session_dir/clock_pins.csv w]
puts $csv "clock,group,pin,latency_ps,slew_ps"
set groups {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    set cell [[[$pin instance] cell] name]
    if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
      set group $tile
    } elseif {$cell in $rams} {
      set group SRAM
    } else {
      set group top
    }
    set latency [ps [lindex [dict values $corners] 0]]
    set slew [format %.1f [get_property $pin slew_max]]
    dict lappend groups [list $clock $group] [list $latency $slew $name]
    puts $csv [join [list $clock $group $name $latency $slew] ,]
  }
}
close $csv

proc statistics {entries} {
  set latencies [lmap entry $entries {lindex $entry 0}]
  set slews [lmap entry $entries {lindex $entry 1}]
  set count [llength $latencies]
  return [dict create count $count \
    min [tcl::mathfunc::min {*}$latencies] max [tcl::mathfunc::max {*}$latencies] \
    mean [expr {[tcl::mathop::+ {*}$latencies] / $count}] \
    slew [tcl::mathfunc::max {*}$slews]]
}

# tile entry: the arrival at the first cells behind each tile's clk pin
proc entry_arrival {tile} {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      lappend times [lindex [dict values $corners] 0]
    }
  }
  if {![llength $times]} {
    return "-"
  }
  return [ps [tcl::mathfunc::min {*}$times]]
}

# Registers without a clock arrival have no timed paths. The clock report
# leaves them out, so they are counted here.
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq "" || [dict size [::clock_arrival::at_vertex $vertex $edge]]} continue
  set name [get_full_name $pin]
  dict lappend unclocked [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "top"}] $name
}
set unclocked_count [llength [concat {*}[dict values $unclocked]]]
record unclocked $unclocked_count
if {$unclocked_count} {
  lappend verdict "$unclocked_count register clock pins without a clock arrival"
  clock_line "  register clock pins without a clock arrival: $unclocked_count"
  dict for {group names} $unclocked {
    clock_line "    $group: [llength $names], such as [lindex $names 0]"
  }
}

set order [list [list clk top] {*}[lmap tile $tiles {list clk $tile}] [list clk SRAM] [list apb_pclk top]]
if {![dict exists $groups [list clk top]]} {
  error "no register of the top is clocked by clk"
}
set top [statistics [dict get $groups [list clk top]]]

# every tile is the same netlist, so each must show the same clocked registers
set tile_registers [tcl::mathfunc::max {*}[lmap tile $tiles {
  expr {[dict exists $groups [list clk $tile]] ? [llength [dict get $groups [list clk $tile]]] : 0}
}]]
foreach tile $tiles {
  set clocked [expr {[dict exists $groups [list clk $tile]] ? [llength [dict get $groups [list clk $tile]]] : 0}]
  if {$clocked == 0 || $clocked != $tile_registers} {
    lappend verdict "$tile has $clocked registers on clk against $tile_registers"
  }
}
clock_line [format "  %-9s %-9s %6s %8s %8s %8s %8s %8s %9s %9s" \
  clock group regs entry min mean max spread "mean-top" "worst"]
set worst_skew 0.0
set worst_slew 0.0
foreach key $order {
  if {![dict exists $groups $key]} continue
  lassign $key clock group
  set figures [statistics [dict get $groups $key]]
  dict with figures {}
  set entry [expr {[string match u_tile_* $group] ? [entry_arrival $group] : "-"}]
  if {$clock eq "clk" && $group ne "top"} {
    set offset [format %+.1f [expr {$mean - [dict get $top mean]}]]
    set skew [expr {max($max - [dict get $top min], [dict get $top max] - $min)}]
    if {[string match u_tile_* $group]} {
      set worst_skew [expr {max($worst_skew, $skew)}]
    }
    set skew [format %.1f $skew]
  } else {
    set offset "-"
    set skew "-"
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
  clock_line [format "  %-9s %-9s %6d %8s %8.1f %8.1f %8.1f %8.1f %9s %9s" \
    $clock $group $count $entry $min $mean $max [expr {$max - $min}] $offset $skew]
  record latency/$clock/$group [list count $count entry $entry min $min mean [format %.1f $mean] max $max offset $offset skew $skew slew $slew]
}
clock_line "  entry: arrival at the cells behind the tile's clk pin; worst: largest"
clock_line "  difference between any register of the group and any of the top's"
clock_line [format "  worst skew between the top's registers and a tile's: %.1f ps" $worst_skew]
record tile_skew_ps [format %.1f $worst_skew]

clock_line "\nClock slew at register clock pins, corner $corner (ps)"
clock_line [format "  %-9s %-9s %8s" clock group "max slew"]
foreach key $order {
  if {![dict exists $groups $key]} continue
  clock_line [format "  %-9s %-9s %8.1f" {*}$key [dict get [statistics [dict get $groups $key]] slew]]
}
record clock_slew_ps [format %.1f $worst_slew]
if {$corner eq "TT"} {
  clock_line [format "  worst %.1f ps against the sign-off limit of 60 ps at typical" $worst_slew]
}

close $clock_report

# Verdict
step "done"
if {[llength $unannotated] || [llength $partial]} {
  lappend verdict "[expr {[llength $unannotated] + [llength $partial]}] drivers not fully annotated"
}
if {[llength $verdict]} {
  record verdict FAIL
  record reasons [join $verdict "; "]
  puts "\nFLAT TIMING FAIL $mode $corner: [join $verdict {; }]"
  close $summary
  exit 1
}
record verdict PASS
puts "\nFLAT TIMING PASS $mode $corner"
close $summary
