# Hand-off SDC of one level and mode, written flat from the committed constraints
#
# From the project root: HANDOFF_STEP=write in openroad on the final database,
# then HANDOFF_STEP=check in sta on the final netlist (make handoff).

set level $::env(LEVEL)
set mode $::env(MODE)
set step $::env(HANDOFF_STEP)
set sdc $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)
set facts_file $work/${level}_$mode.facts
file mkdir $work/liberty

source scripts/check_result.tcl

# libraries of the corner, as sign-off loads them
if {$step eq "write"} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
set corner [dict get {slow SS typical TT fast FF} $::env(CORNER_NAME)]
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[string match *_250407.lib* $lib]} {
      continue
    }
    # The clock gates' falling arc has a condition that, with SE held at 1 in
    # shift, disables the default arc, so no rising edge would pass a gate and
    # at_mean_arrival would leave the gated registers out. Sign-off reads a
    # copy without that condition, and so do we.
    if {[string match *_SEQ_* $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set lib $work/liberty/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $lib
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

if {$step eq "write"} {
  # The database names the macros, which sign-off's sdc.tcl leaves out of
  # the mean clock arrival; a netlist session would count their clock pins.
  read_db $::env(ODB)
  if {$spef ne ""} {
    read_spef $spef
  }

  set ::clock_tree_built 1
  source constraints/${level}_$mode.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # a load set after an arrival was asked for is timed only once the
  # parasitics are read again
  if {$spef ne ""} {
    read_spef $spef
  }

  file mkdir [file dirname $sdc]
  write_sdc -no_timestamp $sdc

  # write_sdc leaves out the analysis type
  set file [open $sdc a]
  puts $file "set_operating_conditions -analysis_type on_chip_variation"
  close $file
} else {
  read_verilog $::env(NETLIST)
  link_design $level

  set file [open $sdc]
  set text [read $file]
  close $file
  set counts {}
  foreach command {create_clock set_case_analysis set_max_delay set_false_path set_input_delay set_output_delay} {
    lappend counts "[regexp -all -line "^$command " $text] $command"
  }
  puts "$sdc: [join $counts {, }]"

  set sources [regexp -all -line {^\s*(source|read_sdc|include)\s} $text]
  set procs [regexp -all {at_mean_arrival|mean_clock_arrival|data_inputs|/opt/signoff|constraints/} $text]
  result [expr {$sources == 0 && $procs == 0}] "no file read and no project or sign-off proc named ($sources reads, $procs names)"

  # OpenSTA only warns on a name that matches nothing
  sta::redirect_string_begin
  set read_error [catch {read_sdc $sdc} message]
  set read_log [sta::redirect_string_end]
  puts -nonewline $read_log
  set warnings [regexp -all -line {^(Warning|Error)} $read_log]
  result [expr {!$read_error && $warnings == 0}] \
    "read alone on [file tail $::env(NETLIST)] with $warnings warnings[expr {$read_error ? ", stopped: $message" : ""}]"

  if {$spef ne ""} {
    read_spef $spef
  }
}

# the same facts in both sessions: clocks, scan_en, port arrivals, every
# endpoint's slack and check_setup
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# OpenSTA crashes on the pin properties below until the timing is updated
sta::worst_slack_cmd max

set facts {}
foreach clock [all_clocks] {
  lappend facts [list clock [get_name $clock] [format %.3f [sta::time_sta_ui [$clock period]]] \
    [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}] \
    [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]] [$clock is_propagated]]
}
lappend facts [list case scan_en [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]]
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  set pin [sta::get_port_pin [get_ports $port]]
  lappend facts [list arrival $port {*}[lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    get_property $pin $property
  }]]
}
set endpoints {}
foreach pin [sta::endpoints] {
  lappend endpoints [list slack [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
lappend facts {*}[lsort -index 1 $endpoints]
sta::redirect_string_begin
check_setup -verbose
lappend facts [list check_setup [sta::redirect_string_end]]

if {$step eq "write"} {
  set file [open $facts_file w]
  puts $file $facts
  close $file
  puts "wrote $sdc and [llength $facts] facts of the committed constraints"
  exit
}

set file [open $facts_file]
set committed [read $file]
close $file

# times within 0.01 ps, since the two networks sum delays in another order
proc same {fact before} {
  if {[llength $fact] != [llength $before]} {
    return 0
  }
  foreach value $fact old $before {
    if {$value eq $old} {
      continue
    }
    if {[string is double -strict $value] && [string is double -strict $old]} {
      if {abs($value - $old) > 0.01} {
        return 0
      }
    } elseif {$value ne $old} {
      return 0
    }
  }
  return 1
}

foreach {kind label} {clock clocks case "case analysis" arrival "input arrivals" slack "endpoint slacks" check_setup check_setup} {
  set ours [lsearch -all -inline -index 0 $facts $kind]
  set theirs [lsearch -all -inline -index 0 $committed $kind]
  set differ {}
  foreach fact $ours before $theirs {
    if {![same $fact $before]} {
      lappend differ "$before -> $fact"
    }
  }
  switch $kind {
    clock - case { set what "$label as committed: [join [lmap fact $ours {lrange $fact 1 3}] {, }]" }
    check_setup { set what "check_setup reports as with the committed constraints" }
    default { set what "[llength $ours] $label as committed" }
  }
  result [expr {[llength $ours] == [llength $theirs] && [llength $differ] == 0}] \
    "$what[expr {[llength $differ] ? ", not: [lrange $differ 0 2]" : ""}]"
}

puts "handoff_sdc $level $mode: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
