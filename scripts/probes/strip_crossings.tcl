# Probe: signal nets whose pins lie on both sides of a vertical cut
#
# Counts the nets that must cross x = CUT_X um, grouped by the register, port
# or tile that drives them. A net driven by a buffer is traced back through
# the buffers to its root; unnamed gates count as logic. Used for
# runs/flow_top_fifth.rst. Not part of the flow.
#   ODB=build/flow/iqc_top/results/asap7/iqc_top/base/4_cts.odb CUT_X=140 \
#     openroad -exit -no_init scripts/probes/strip_crossings.tcl

foreach name {ODB CUT_X} {
  if {![info exists ::env($name)]} { error "set $name" }
}
if {![file exists $::env(ODB)]} { error "missing $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
set cut [ord::microns_to_dbu $::env(CUT_X)]
set buffer_names {^(place|wire|rebuffer|split|load_slew|max_length)[0-9]}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return ""
}

proc group_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^port (\S+?)(\[|$)} $name -> port]} {
    return "port $port"
  }
  if {[regexp {^(u_tile_[0-9]+)/} $name -> tile]} {
    return $tile
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return logic
  }
  if {[regexp {^(hold|input|output|clone)[0-9]} $name -> kind]} {
    return "$kind buffers"
  }
  set parts [split $name .]
  set group [regsub {\[.*|\$.*} [lindex $parts 0] {}]
  if {[llength $parts] > 1} {
    append group . [regsub {\[.*|\$.*} [lindex $parts 1] {}]
  }
  return $group
}

array set count {}
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $cut} { set west 1 } else { set east 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[[$bterm getBBox] xMin] < $cut} { set west 1 } else { set east 1 }
  }
  if {!($west && $east)} {
    continue
  }
  set root [driver_of $net]
  for {set hops 0} {$hops < 64 && [regexp $buffer_names $root]} {incr hops} {
    set root [driver_of [[[$block findInst $root] findITerm A] getNet]]
  }
  set group [group_of $root]
  if {![info exists count($group)]} {
    set count($group) 0
  }
  incr count($group)
  incr total
}

puts "nets across x = $::env(CUT_X) um: $total"
foreach {group nets} [lsort -stride 2 -index 1 -integer -decreasing [array get count]] {
  if {$nets >= 8} {
    puts [format "%6d  %s" $nets $group]
  }
}
