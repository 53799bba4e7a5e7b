# Top: clock slew limit, and the SRAMs taken off the tree for its build
#
# The tree builder balances the tiles' clock pins to the insertion delay of
# their timing view and puts every macro on one macro tree. The SRAMs have no
# insertion delay, so on that tree they would be clocked as early as the
# tiles' pins, about 170 ps before the top's registers. Their clock pins are
# disconnected here and hung on the register tree by top_post_cts.tcl.

configure_cts_characterization -max_slew 60e-12
set_max_transition 60 -clock_path [all_clocks]

set ::iqc_ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend ::iqc_ram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 970 "Took [llength $::iqc_ram_clock_pins] SRAM clock pins off the clock tree."
