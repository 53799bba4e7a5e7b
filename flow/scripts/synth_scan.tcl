# Synthesis with the scan flop swap
#
# Every DFFHQN becomes the SDFH of the same drive and Vt, with its enable on
# scan_en. scan_replace fails on this kit, and a swap in odb would rebuild the
# instances and drop the SDC exceptions that name them, so the swap is done
# here, on the mapped netlist, before OpenROAD reads it. SI is parked on
# scan_en until the chains are stitched by location.

source $::env(SCRIPTS_DIR)/synth.tcl

foreach vt {L SL} {
  foreach drive {1 2 3} {
    chtype -map DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
  }
}

set swapped 0
foreach cell [tee -q -s result.string select -list t:SDFH*] {
  set name [lindex [split $cell /] end]
  connect -port $name SE scan_en
  connect -port $name SI scan_en
  incr swapped
}
puts "Swapped $swapped flops to SDFH."

# every flop must have a scan twin; clock gates need none
set plain [tee -q -s result.string select -list t:DFF* t:SDFL* t:DH* t:DLL*]
if {[string trim $plain] ne ""} {
  error "Flops without a scan twin: [lrange $plain 0 9]"
}

tee -o $::env(REPORTS_DIR)/synth_stat_scan.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
