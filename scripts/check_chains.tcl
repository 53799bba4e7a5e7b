# Scan chains of a stitched database, walked from scan_in to scan_out
#
# CHAIN_ODB names the database. With CHAIN_BREAK=1 one link in the middle of
# the last chain is put back on scan_en before the walk, and the check must
# then fail.
#
# At the top a chain also passes through a tile (from its scan_in[j] pin on
# to its scan_out[j] pin; the tile's own run checks the inside) and through
# lockup latches (D to Q). Each latch must be on clk, and a chain may enter
# the apb_pclk registers only through one.

read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# The next stage of a chain: the SI pins and the scan_out port that a net
# reaches through buffers and inverters. Returns {kind object inversions}.
proc next_stage {net} {
  set found {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set further {}
    foreach entry $frontier {
      lassign $entry current inversions
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {$master eq "iqc_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend found [list tile [list $inst $bit] $inversions]
        } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
          lappend found [list latch $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend further [list [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^INV} $master]} {
          lappend further [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    set frontier $further
  }
  return $found
}

if {[info exists ::env(CHAIN_BREAK)] && $::env(CHAIN_BREAK)} {
  set net [[$block findBTerm "scan_in\[[expr {$chain_count - 1}]\]"] getNet]
  for {set step 0} {$step < 100} {incr step} {
    set inst [lindex [lsearch -index 0 -inline -all [next_stage $net] flop] 0 1]
    set net [[$inst findITerm QN] getNet]
  }
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$block findBTerm scan_en] getNet]
  puts "broken on purpose: SI of [$inst getName] back on scan_en"
}

# The clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# walk each chain
set seen [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set inversions 0
  set last ""
  set wire 0
  set longest 0
  set tiles 0
  set latches 0
  set after_latch 0
  set domain_now ""
  while {1} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      fail "chain $k: [llength $stages] loads after [expr {$last eq {} ? "scan_in\[$k\]" : [$last getName]}], expected one"
      break
    }
    lassign [lindex $stages 0] kind object count
    incr inversions $count
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} {
        fail "chain $k ends on $object"
      }
      break
    }
    if {$kind eq "tile"} {
      lassign $object tile bit
      incr tiles
      set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
      if {$net eq "NULL"} {
        fail "chain $k: scan_out\[$bit\] of [$tile getName] is open"
        break
      }
      continue
    }
    if {$kind eq "latch"} {
      if {[clock_source $object] ne "clk"} {
        fail "chain $k: lockup latch [$object getName] is not on clk"
      }
      incr latches
      set after_latch 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set domain [clock_source $object]
    if {$domain ne $domain_now} {
      if {$domain_now ne "" && !($domain_now eq "clk" && $domain eq "apb_pclk" && $after_latch)} {
        fail "chain $k: [$object getName] on $domain follows a register on $domain_now without a lockup latch"
      }
      set domain_now $domain
    }
    set after_latch 0
    if {[dict exists $seen [$object getName]]} {
      fail "chain $k: [$object getName] already on chain [dict get $seen [$object getName]]"
      break
    }
    dict set seen [$object getName] $k
    if {$last ne ""} {
      set step [expr {abs([[$object getBBox] xMin] - [[$last getBBox] xMin]) + abs([[$object getBBox] yMin] - [[$last getBBox] yMin])}]
      incr wire $step
      set longest [expr {max($longest, $step)}]
    }
    incr length
    incr inversions
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $k: QN of [$object getName] is open"
      break
    }
  }
  if {$last ne "" && [regexp {(^|\.)meta(\$|\\?\[|$)} [$last getName]]} {
    fail "chain $k ends on a synchronizer's first stage, [$last getName]"
  }
  puts [format "chain %d: %d flops, %d tile chains, %d lockup latches, %d inversions outside tiles, %.0f um between flops, longest link %.1f um" \
    $k $length $tiles $latches $inversions [ord::dbu_to_microns $wire] [ord::dbu_to_microns $longest]]
}

# every flop on exactly one chain
set missing 0
foreach inst $flops {
  if {![dict exists $seen [$inst getName]]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing of [llength $flops] scan flops are on no chain"
}

# scan_en reaches every SE pin through buffers only
set frontier [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set enables 0
set tile_enables 0
set others {}
while {[llength $frontier]} {
  set further {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        incr buffers
        lappend further [[$inst findITerm Y] getNet]
      } elseif {$pin eq "scan_en" && [[$inst getMaster] getName] eq "iqc_tile"} {
        incr tile_enables
      } elseif {$pin eq "SE"} {
        incr enables
      } else {
        lappend others "[$inst getName]/$pin"
      }
    }
  }
  set frontier $further
}
if {[llength $others]} {
  fail "scan_en reaches [llength $others] pins other than SE, such as [lindex $others 0]"
}
if {$enables != [llength $flops] + [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]} {
  fail "scan_en reaches $enables SE pins"
}
puts "scan_en: $buffers buffers, $enables SE pins, $tile_enables tiles"

if {$failures} {
  puts "FAIL: scan chains, $failures faults"
  exit 1
}
puts "PASS: $chain_count scan chains through all [llength $flops] scan flops"
