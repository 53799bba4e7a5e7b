# Top: clock pins far from the buffer that drives them
#
# The tree builder may leave a sink in a cluster whose other sinks stand far
# away. On flowG2, u_settings.loop_on stands in the loop core region at
# x = 137.5 um, 111 um from the leaf buffer of its gated clock, which clocks
# the other u_settings registers at x = 37 um, and its clock pin read 171.8 ps
# of slew at TT against 60; and the leaf buffer of the TX output registers at
# the west edge hangs 108 um from its driver, and those registers were the
# latest of the port registers, 47.4 ps after their mean at SS against 45.45
# (runs/flow_top_ninth.rst).
#
# iqc_reach_far_clock_pins feeds each clock pin of the given name further
# than the reach (um, Manhattan) from its net's driving buffer through a
# chain of clock buffers of its own, tapped from that buffer's input net: one
# beside the buffer and one more each reach along the path to the pin
# (top_paths.tcl). The chain's stages stand in for the buffer and the long
# wire that fed the pin. The new buffers are placed but not legalized. With
# the pin CLK it takes registers' and clock gates' clock pins, with A the
# inputs of the tree's buffers. The chains' cells are named PREFIX_K_STAGE
# and their output nets PREFIX_K_STAGE_net: a net named as a cell makes the
# written netlist declare a wire and a cell of one name, which Yosys refuses
# (flowR2's first sign-off run, runs/flow_top_tenth.rst).
#
# At a reach of 40 um for registers on flowR1's placement it took 85 pins,
# most of them in the east TX column up to 48 um from their leaf buffers,
# and the hold repair after the tree added 3,684 buffers (with the scan
# reorder also drawn to each segment's end, not parted); at 60 um it took 4
# and the repair added 2,348 (flowG2: 2,435), so registers are reached at
# 60 um. On flowG2's route, with the placement estimate, chains to the 16
# buffer inputs more than 90 um from their drivers brought the latest port
# register from 32.0 to 26.7 ps after the mean (runs/flow_top_tenth.rst).

proc iqc_reach_far_clock_pins {reach pin_name prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set limit [ord::microns_to_dbu $reach]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne $pin_name} {
        continue
      }
      if {$pin_name eq "A" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [$box xMin]
      set y [$box yMin]
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        set path [iqc_path $dx $dy $x $y]
        lappend far [list $iterm $driver $path [iqc_path_length $path]]
      }
    }
  }
  set index 0
  foreach entry $far {
    lassign $entry iterm driver path length
    set previous [[$driver findITerm A] getNet]
    set stages [expr {int(ceil(double($length) / $limit))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      lassign [iqc_path_point $path [expr {round(double($stage) * $length / $stages)}]] bx by
      set previous [iqc_clock_repeater $buffer_master "${prefix}_${index}_$stage" \
        "${prefix}_${index}_${stage}_net" $bx $by $previous]
    }
    $iterm disconnect
    $iterm connect $previous
    utl::info FLW 996 "Clock pin [[$iterm getInst] getName]/$pin_name [format %.0f [ord::dbu_to_microns $length]] um from [$driver getName]: fed through $stages buffers from its input net."
    incr index
  }
  return $index
}
