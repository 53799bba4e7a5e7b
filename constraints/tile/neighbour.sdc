# Neighbour buses
#
# Slot 0 of nbr_out is the tile's own registered pair, slots 1 and up are
# nbr_in passed through with buffers only. Slot s of nbr_in has crossed s
# feedthroughs since it left its register, so each slot arrives later by one
# feedthrough budget plus one channel crossing.

set outside [at_mean_arrival clk]
set pair_width 40
set slots [expr {[llength [get_ports nbr_in*]] / $pair_width}]

set source_share 200
set channel 40
set feedthrough 150
set period 909

for {set slot 0} {$slot < $slots} {incr slot} {
  set bits {}
  for {set bit 0} {$bit < $pair_width} {incr bit} {
    lappend bits [get_ports "nbr_in\[[expr {$slot * $pair_width + $bit}]\]"]
  }
  set arrival [expr {$source_share + $channel + $slot * ($feedthrough + $channel)}]
  set_input_delay {*}$outside -max $arrival $bits
  set_input_delay {*}$outside -min 0 $bits

  set bits {}
  for {set bit 0} {$bit < $pair_width} {incr bit} {
    lappend bits [get_ports "nbr_out\[[expr {$slot * $pair_width + $bit}]\]"]
  }
  set required [expr {$period - $source_share - $slot * ($feedthrough + $channel)}]
  set_output_delay {*}$outside -max $required $bits
  set_output_delay {*}$outside -min 0 $bits
}
