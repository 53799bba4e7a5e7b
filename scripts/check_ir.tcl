# Static drop of one supply net of the routed top, with each tile's current
# drawn along its supply straps and each SRAM at the power that the
# specification gives it
#
# This check stands in for sign-off's ir check at the top, which models two
# things in a way that does not fit this design. It gives a hardened block's
# power to the solver at one node for each shape of its supply pins, in the
# shape's middle. The tile's abstract gives each supply as 14 M5 straps of
# 82 um, so a tile's 19 mW enters its straps in a single row across the tile,
# where its cells draw it all along them. It also adds the limits' macro_mw
# to each SRAM's own power, where the specification asks for 5 mW for each
# SRAM in all. Here the solver is the same (OpenROAD's PDNSim), on the same
# layout, power, bump points and the kit's resistances, but the straps of the
# tile's abstract are cut into pieces of IR_CUT um (in memory only: the pieces
# are added to the pin beside the full-length shape, so each strap gets a
# node at every piece and one in its middle), and with IR_MACRO = total each
# SRAM draws macro_mw alone. IR_CUT = 0 with IR_MACRO = added reads the same
# worst drops as sign-off (runs/signoff_top.rst).
#
# Inputs (environment):
#   IR_ODB     the routed top (6_final.odb)
#   IR_POWER   each instance's power of that layout under the workload:
#              instances.tsv of sign-off's power check (columns instance, cell,
#              internal_w, switching_w, leakage_w, total_w)
#   IR_TILE    the tile's own sign-off report.json: its power_mw goes to each
#              tile instance, and its own drop (ir_drop_mv, fed at the tile's
#              pins) is added to the drop at the tile's nodes
#   IR_LIMITS  the top's limits file: macro_mw.MASTER and ir_drop_pct
#   IR_MACRO   total (each SRAM draws macro_mw) or added (its own power
#              under the workload and macro_mw on top, as sign-off counts it)
#   IR_BUMPS   the bump feed points (sources.NET = [[layer, x, y], ...])
#   IR_NET     VDD or VSS
#   IR_VOLTS   the supply at the typical corner (0.7 V)
#   IR_CUT     piece length in um (0 = the abstract as it is)
#   IR_OUT     output folder (voltage file)
#
# Prints one line IR NET: PASS or FAIL with the worst drop among the top's
# own cells and at the tiles' nodes (plus the tile's own drop), and exits 1 on
# FAIL or on any input that is missing or can't be read.

proc fail {msg} {
  puts "IR ERROR: $msg"
  exit 1
}

foreach var {IR_ODB IR_POWER IR_TILE IR_LIMITS IR_MACRO IR_BUMPS IR_NET IR_VOLTS IR_CUT IR_OUT} {
  if {![info exists ::env($var)]} {
    fail "$var is not set"
  }
}
foreach var {IR_ODB IR_POWER IR_TILE IR_LIMITS IR_BUMPS} {
  if {![file readable $::env($var)]} {
    fail "$var: $::env($var) can't be read"
  }
}
set net_name $::env(IR_NET)
if {$net_name ni {VDD VSS}} {
  fail "IR_NET is $net_name, not VDD or VSS"
}
set volts $::env(IR_VOLTS)
set macro_mode $::env(IR_MACRO)
if {$macro_mode ni {total added}} {
  fail "IR_MACRO is $macro_mode, not total or added"
}
set cut $::env(IR_CUT)
file mkdir $::env(IR_OUT)

proc read_text {path} {
  set f [open $path]
  set text [read $f]
  close $f
  return $text
}

# the limits: ir_drop_pct and each macro's power
set limits [read_text $::env(IR_LIMITS)]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  fail "no ir_drop_pct in $::env(IR_LIMITS)"
}
set macro_mw [dict create]
foreach {- master mw} [regexp -all -line -inline {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_mw $master $mw
}

# the tile's power and own drop
set tile_report [read_text $::env(IR_TILE)]
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $tile_report -> tile_mw] ||
    ![regexp {"ir_drop_mv":\s*([0-9.eE+-]+)} $tile_report -> tile_own_mv]} {
  fail "no power_mw or ir_drop_mv in $::env(IR_TILE)"
}

# the bumps of this net
# (the lines from "sources.NET = [" to the next "]")
set body ""
set inside 0
set seen 0
foreach line [split [read_text $::env(IR_BUMPS)] "\n"] {
  if {$inside} {
    if {[string trim $line] eq "\]"} {
      set inside 0
    } else {
      append body $line "\n"
    }
  } elseif {[regexp "^sources\\.$net_name\\s*=\\s*\\\[\\s*\$" $line]} {
    set inside 1
    set seen 1
  }
}
if {!$seen} {
  fail "no sources.$net_name in $::env(IR_BUMPS)"
}
set bumps [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $body]
if {[llength $bumps] == 0} {
  fail "sources.$net_name in $::env(IR_BUMPS) has no point"
}

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "no net $net_name in $::env(IR_ODB)"
}
# the kit's sheet resistances (ohm a square) and cut resistances (ohm a cut),
# as sign-off's drop analysis sets them whatever the database says (the
# database has M8 and M9 at 0.336 and 0.356, which read 4 mV less at the
# strip's west end)
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# each instance's power: the workload's, the tile's own run's for each tile,
# and the limits' for each SRAM
set power [dict create]
set f [open $::env(IR_POWER)]
gets $f header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  fail "$::env(IR_POWER) does not start with the columns instance ... total_w"
}
while {[gets $f line] >= 0} {
  set cols [split $line "\t"]
  dict set power [lindex $cols 0] [lindex $cols end]
}
close $f
set given 0
set unknown 0
set total_w 0.0
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "iqc_tile"} {
    set watts [expr {$tile_mw * 1e-3}]
    lappend tiles [$inst getName]
  } elseif {[dict exists $macro_mw $master] && [dict exists $power $name]} {
    # an SRAM
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    if {$macro_mode eq "added"} {
      set watts [expr {$watts + [dict get $power $name]}]
    }
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
  } else {
    incr unknown
    continue
  }
  if {$watts > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total_w [expr {$total_w + $watts}]
  }
  incr given
}
# the power file must be of this layout: every instance of it is here
set missing 0
dict for {name -} $power {
  if {[$block findInst $name] eq "NULL" && [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
    incr missing
  }
}
puts [format "power: %d instances given %.2f mW (tiles %.2f mW each), %d without a figure, %d of the power file's not in the layout" \
  $given [expr {$total_w * 1e3}] $tile_mw $unknown $missing]
if {$missing > 0} {
  fail "$missing instances of $::env(IR_POWER) are not in $::env(IR_ODB): power of another layout"
}
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tile instances, not 8"
}

# the tile's supply straps in pieces
if {$cut > 0} {
  set mterm [[[ord::get_db] findMaster iqc_tile] findMTerm $net_name]
  set step [expr {round($cut * $dbu)}]
  set pieces 0
  foreach mpin [$mterm getMPins] {
    set boxes [$mpin getGeometry]
    set extra [odb::dbMPin_create $mterm]
    foreach box $boxes {
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$y1 - $y0 >= $x1 - $x0} {
        for {set y $y0} {$y < $y1} {incr y $step} {
          odb::dbBox_create $extra $layer $x0 $y $x1 [expr {min($y + $step, $y1)}]
          incr pieces
        }
      } else {
        for {set x $x0} {$x < $x1} {incr x $step} {
          odb::dbBox_create $extra $layer $x $y0 [expr {min($x + $step, $x1)}] $y1
          incr pieces
        }
      }
    }
  }
  puts "tile abstract: $net_name straps cut into $pieces pieces of $cut um"
}

# the bumps are the net's only pins: each is the net's strap under the point,
# a square as wide as the strap; the pins that the layout gives become wires
set sources {}
foreach {- layer_name x y} $bumps {
  set layer [$tech findLayer $layer_name]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $layer && [$sbox xMin] <= $px && $px <= [$sbox xMax] &&
          [$sbox yMin] <= $py && $py <= [$sbox yMax]} {
        set found $sbox
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    fail "bump point $layer_name $x $y is on no $net_name wire"
  }
  set half [expr {min([$found getDX], [$found getDY]) / 2}]
  lappend sources [list $layer [expr {max($px - $half, [$found xMin])}] [expr {max($py - $half, [$found yMin])}] \
    [expr {min($px + $half, [$found xMax])}] [expr {min($py + $half, [$found yMax])}]]
}
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
}
set bpin [odb::dbBPin_create $bterm]
foreach source $sources {
  odb::dbBox_create $bpin {*}$source
}
$bpin setPlacementStatus FIRM
puts "sources: [llength $sources] bump points on $net_name"

set voltage_file $::env(IR_OUT)/$net_name.voltage.csv
file delete $voltage_file
analyze_power_grid -net $net_name -voltage_file $voltage_file
if {![file readable $voltage_file]} {
  fail "the solver wrote no voltage file"
}

# the worst drop among the top's own cells, and at the tiles' nodes with the
# tile's own drop on top
set f [open $voltage_file]
gets $f header
if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
  fail "voltage file header: $header"
}
set cells_mv -1
set cells_at ""
set tiles_mv -1
set tiles_at ""
set rows 0
while {[gets $f line] >= 0} {
  lassign [split $line ","] inst term layer x y v
  if {![string is double -strict $v]} {
    fail "voltage file line: $line"
  }
  set mv [expr {($net_name eq "VDD" ? $volts - $v : $v) * 1e3}]
  if {[lsearch -exact $tiles $inst] >= 0} {
    set mv [expr {$mv + $tile_own_mv}]
    if {$mv > $tiles_mv} {
      set tiles_mv $mv
      set tiles_at "$inst $x $y"
    }
  } elseif {$mv > $cells_mv} {
    set cells_mv $mv
    set cells_at "$inst $x $y"
  }
  incr rows
}
close $f
if {$rows == 0 || $tiles_mv < 0 || $cells_mv < 0} {
  fail "voltage file has $rows rows, tiles [expr {$tiles_mv >= 0}], cells [expr {$cells_mv >= 0}]"
}
set worst_mv [expr {max($cells_mv, $tiles_mv)}]
set worst_pct [expr {100.0 * $worst_mv / ($volts * 1e3)}]
puts [format "cells: worst %.2f mV (%.2f%%) at %s" $cells_mv [expr {100.0 * $cells_mv / ($volts * 1e3)}] $cells_at]
puts [format "tiles: worst %.2f mV (%.2f%%) at %s, with the tile's own %.2f mV" $tiles_mv \
  [expr {100.0 * $tiles_mv / ($volts * 1e3)}] $tiles_at $tile_own_mv]
set verdict [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "IR %s: %s, worst %.2f%% against %.2f%% (straps cut at %s um, SRAM power %s)" $net_name $verdict $worst_pct $limit_pct $cut $macro_mode]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
