# Before the top's global route: clock rules and the tiles' abstract
#
# 1. Clock nets without their non-default rule. The tree builder gives the
#    clock's root nets double spacing. With the strip's horizontal overflow,
#    the global router dropped that rule one net at a time and ran all its
#    congestion iterations again after each, for over half an hour. The rule
#    is dropped on every net before routing instead.
#
# 2. The tiles' M6 for the global router. The tile's abstract obstructs M1 to
#    M5 over the whole tile. Given that, the global router also takes more
#    than half of M6 over each tile away (1,012,667 of 1,768,763 M6 resources
#    left with the tiles in place, all of them with the tiles removed), though
#    M6 over the tiles is free but for the grid's via stacks and the detailed
#    router sees it so. The architecture routes the strip's buses on M6 above
#    the tiles, so that loss alone left the top with global overflow
#    (runs/flow_top_route.rst). For the global route only, each tile is given
#    a copy of its abstract without the M5 obstruction, and the same M5 area
#    is blocked by a routing obstruction, which the router applies to M5 alone.
#    iqc_restore_tile_abstract puts the tile's own abstract back and removes
#    the obstructions before anything else reads the database.

# 3. Layer adjustments for the global route, here and not in FASTROUTE_TCL,
#    which global placement reads too. Once the router took the clock nets as
#    clock nets, 50 of overflow was left after 30 iterations with the settings
#    of FASTROUTE_TCL (M2 19, M4 6, M5 1, M6 21, M7 3), all across the strip at
#    the loop core region's west edge (x = 135 to 138 um), and M4 and M5 at
#    0.08 alone hardly changed that (224 congested gcells at the tenth
#    iteration, against 232). M6 and M7 carry no cell pins and keep all their
#    tracks, M4 and M5 most, and M2 and M3 a little more than the placer's
#    0.15.
set_global_routing_layer_adjustment M2-M3 0.12
set_global_routing_layer_adjustment M4-M5 0.08
set_global_routing_layer_adjustment M6-M7 0.0

set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 975 "Dropped the non-default rule of $count nets."

set ::iqc_tile_master iqc_tile
set ::iqc_tile_obs_layer M5
set ::iqc_tile_grt_obstructions {}

proc iqc_tile_lef {} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[file tail $lef] eq "$::iqc_tile_master.lef"} { return $lef }
  }
  utl::error FLW 976 "No $::iqc_tile_master.lef among ADDITIONAL_LEFS."
}

# Writes the copy of the abstract without the top obstruction layer and
# returns that layer's rectangles in the master's frame (um).
proc iqc_write_grt_abstract {src dst} {
  set in [open $src]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set rects {}
  set in_obs 0
  set drop 0
  foreach line $lines {
    set t [string trim $line]
    if {[regexp "^MACRO $::iqc_tile_master\$" $t]} {
      lappend out "MACRO ${::iqc_tile_master}_grt"
      continue
    }
    if {[regexp "^END $::iqc_tile_master\$" $t]} {
      lappend out "END ${::iqc_tile_master}_grt"
      continue
    }
    if {$t eq "OBS"} { set in_obs 1 }
    if {$in_obs && $t eq "END"} { set in_obs 0; set drop 0 }
    if {$in_obs && [regexp {^LAYER (\S+) ;$} $t -> layer]} {
      set drop [expr {$layer eq $::iqc_tile_obs_layer}]
      if {$drop} { continue }
    }
    if {$in_obs && $drop} {
      if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $t -> x0 y0 x1 y1]} {
        utl::error FLW 977 "Unparsed line in the $::iqc_tile_obs_layer obstruction: $t"
      }
      lappend rects [list $x0 $y0 $x1 $y1]
      continue
    }
    lappend out $line
  }
  if {[llength $rects] == 0} {
    utl::error FLW 978 "The tile's abstract has no $::iqc_tile_obs_layer obstruction."
  }
  set f [open $dst w]
  puts -nonewline $f [join $out "\n"]
  close $f
  return $rects
}

# master frame (um) to the instance's place (dbu), for the orientations the
# floorplan uses
proc iqc_place_rect {inst rect} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set bb [$inst getBBox]
  set ox [$bb xMin]
  set oy [$bb yMin]
  lassign [lmap v $rect {expr {round($v * $dbu)}}] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0   { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MX   { return [list [expr {$ox + $x0}] [expr {$oy + $h - $y1}] [expr {$ox + $x1}] [expr {$oy + $h - $y0}]] }
    MY   { return [list [expr {$ox + $w - $x1}] [expr {$oy + $y0}] [expr {$ox + $w - $x0}] [expr {$oy + $y1}]] }
    R180 { return [list [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}] [expr {$ox + $w - $x0}] [expr {$oy + $h - $y0}]] }
    default { utl::error FLW 979 "Tile [$inst getName] has orientation [$inst getOrient]." }
  }
}

# Liberty copies of the tile's views under the global-route master's name, so
# that the timing engine follows the swap (without a Liberty cell it stops on
# a segmentation fault in dbStaCbk::inDbInstSwapMasterBefore). Each copy is
# read into the corner whose view it copies.
proc iqc_read_grt_liberty {} {
  set copies 0
  foreach corner $::env(CORNERS) {
    set variable [string toupper $corner]_LIB_FILES
    if {![info exists ::env($variable)]} {
      utl::error FLW 984 "No $variable for corner $corner."
    }
    set view ""
    foreach lib $::env($variable) {
      if {[string match "$::iqc_tile_master\_*.lib" [file tail $lib]]} { set view $lib }
    }
    if {$view eq ""} {
      utl::error FLW 985 "No $::iqc_tile_master view among $variable."
    }
    set in [open $view]
    set text [read $in]
    close $in
    set renamed [regsub {^library \(([^)]+)\)} $text "library (\\1_grt)" text]
    incr renamed [regsub "cell \\(\"$::iqc_tile_master\"\\)" $text "cell (\"${::iqc_tile_master}_grt\")" text]
    if {$renamed != 2} {
      utl::error FLW 986 "Cannot rename the library and cell of $view."
    }
    set copy $::env(RESULTS_DIR)/[file rootname [file tail $view]]_grt.lib
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    read_liberty -corner $corner $copy
    incr copies
  }
  utl::info FLW 987 "Read $copies Liberty copies of the global-route abstract."
}

proc iqc_use_grt_abstract {} {
  set block [ord::get_db_block]
  set grt_lef $::env(RESULTS_DIR)/${::iqc_tile_master}_grt.lef
  set rects [iqc_write_grt_abstract [iqc_tile_lef] $grt_lef]
  read_lef $grt_lef
  if {[info exists ::iqc_grt_liberty] && $::iqc_grt_liberty} {
    iqc_read_grt_liberty
  }
  set grt_master [[ord::get_db] findMaster ${::iqc_tile_master}_grt]
  set layer [[ord::get_db_tech] findLayer $::iqc_tile_obs_layer]
  set tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::iqc_tile_master} { continue }
    foreach rect $rects {
      lassign [iqc_place_rect $inst $rect] x0 y0 x1 y1
      lappend ::iqc_tile_grt_obstructions \
        [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    if {![$inst swapMaster $grt_master]} {
      utl::error FLW 980 "Cannot give [$inst getName] the global-route abstract."
    }
    incr tiles
  }
  utl::info FLW 981 "Global route: $tiles tiles on the abstract without their $::iqc_tile_obs_layer obstruction, [llength $::iqc_tile_grt_obstructions] $::iqc_tile_obs_layer obstructions in its place."
}

proc iqc_restore_tile_abstract {} {
  set master [[ord::get_db] findMaster $::iqc_tile_master]
  set tiles 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "${::iqc_tile_master}_grt"} { continue }
    if {![$inst swapMaster $master]} {
      utl::error FLW 982 "Cannot give [$inst getName] its own abstract back."
    }
    incr tiles
  }
  foreach obs $::iqc_tile_grt_obstructions { odb::dbObstruction_destroy $obs }
  utl::info FLW 983 "Global route done: $tiles tiles back on their own abstract, [llength $::iqc_tile_grt_obstructions] obstructions removed."
  set ::iqc_tile_grt_obstructions {}
}

iqc_use_grt_abstract
