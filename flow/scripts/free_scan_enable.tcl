# The flow times scan_en as a plain input
#
# Under the mode's case analysis repair_design leaves a constant net alone, so
# scan_en would reach every SE pin unbuffered and shift paths would get no hold
# repair. The flow lifts the case analysis here, right after the SDC is read;
# sign-off's modes still hold scan_en at 0 or 1.

unset_case_analysis [get_ports scan_en]

# At the top, scan_en also reaches the APB flops. In func the two clocks are
# asynchronous and that path is static, while in shift both clocks run at 10 ns
# together, so the flow does not time it against apb_pclk at 909 ps.
if {[sta::find_clock apb_pclk] ne "NULL"} {
  set_false_path -from [get_ports scan_en] -to [get_clocks apb_pclk]
}
