# Loop core region at the strip centre
#
# The loop core's registers have two-pin nets to the settings copies in the
# west column, while their nets to the tiles span the whole strip wherever
# the driver stands, so the placer pulls the core west. A region at the strip
# centre holds its registers and the logic that feeds them.

source $::env(IQC_FLOW)/top_geometry.tcl

# Every register comes with the gates that feed it, since a register in the
# region whose logic is not lands one long wire away from it. The step
# registers stay out, since with them and their adders the region grew to
# half the strip and the placer spread each accumulator across it. The tap
# and frequency load commands and the loop switch drive every accumulator or
# the loop filter, so their registers join the core, and only their inputs
# cross from the west column.
set core_patterns {u_tap_acc.* u_loop_filter.* u_nco.* u_reduce.integral* u_reduce.proportional*
  u_settings.tap_load* u_settings.freq_load* u_settings.loop_on*}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

set members [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $core_patterns {
    if {[string match $pattern $name]} {
      dict set members $inst 1
      lappend frontier $inst
      break
    }
  }
}
set register_count [dict size $members]

# fan-in cones back to the next register or port
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $members $source] || [[$source getMaster] isBlock] || [is_register $source]} {
          continue
        }
        dict set members $source 1
        lappend next $source
      }
    }
  }
  set frontier $next
}
set cone_count [expr {[dict size $members] - $register_count}]

set area 0.0
foreach inst [dict keys $members] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# region on whole sites, sized for the group at the fill below
set fill $::env(IQC_LOOP_CORE_FILL)
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set width [expr {ceil($area / $fill / ($strip_y1 - $strip_y0) / $site_width) * $site_width}]
set middle [expr {$row_x0 + round(($rows_x1 - $row_x0) / 2.0 / $site_width) * $site_width}]
set x0 [expr {$middle - round($width / 2.0 / $site_width) * $site_width}]
set x1 [expr {$x0 + $width}]

set region [odb::dbRegion_create $block loop_core]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $strip_y0] \
  [ord::microns_to_dbu $x1] [ord::microns_to_dbu $strip_y1]
set group [odb::dbGroup_create $region loop_core]
foreach inst [dict keys $members] {
  $group addInst $inst
}

utl::info FLW 950 [format "Loop core: %d registers and %d gates, %.0f um2, in a region of %.2f x %.2f um at x %.2f." \
  $register_count $cone_count $area $width [expr {$strip_y1 - $strip_y0}] $x0]
