# Netlist and placement estimate of the top from one of its databases

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $nldm/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(ESTIMATE_TILE_LIB)
foreach ram {fakeram_256x128 fakeram7_64x256} {
  read_liberty $nldm/$ram.lib
}
read_db $::env(ESTIMATE_ODB)

# the top's own wire RC, with the clock on M5 as in its flow
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/tile_parasitics.tcl

file mkdir [file dirname $::env(ESTIMATE_NETLIST)]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# tap cells and other masters without a timing view stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_NETLIST)
