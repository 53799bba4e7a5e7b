# Gate on a placed database: constraints, macros and supply connections
#
# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro placement or a supply pin that is not on its net.

set odb $::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $odb

# SDC names: OpenSTA only warns when a name matches nothing, so the warnings
# are caught and counted
sta::redirect_string_begin
read_sdc $sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found} $line]} {
    incr unmatched
  }
}
if {$unmatched} {
  fail "$unmatched SDC names match nothing"
} else {
  puts "PASS: every SDC name matches"
}

# unconstrained endpoints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
puts $setup_log
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_log -> unconstrained
if {$unconstrained} {
  fail "$unconstrained unconstrained endpoints"
} else {
  puts "PASS: no unconstrained endpoint"
}

# macros: inside the core, on the manufacturing grid, fixed, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
    incr macro_faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
    incr macro_faults
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
      incr macro_faults
    }
  }
}
if {!$macro_faults} {
  puts "PASS: [llength $macros] macros placed legally"
}

# supply pins: every VDD and VSS pin of every instance on a net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins unconnected"
} else {
  puts "PASS: every supply pin is connected"
}

# before legalization cells sit off the rows, so only the grid itself is checked
set grid_options {}
if {[info exists ::env(CHECK_GRID_ONLY)] && $::env(CHECK_GRID_ONLY)} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "$net grid: $message"
  } else {
    puts "PASS: $net grid reaches every instance"
  }
}

if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
