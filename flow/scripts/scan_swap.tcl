# Scan flop swap: DFFHQN to SDFH of the same drive and Vt
#
# scan_replace fails on this kit, so the swap is done in odb. SE goes to the
# scan_en port net. SI is parked on the flop's own QN until the chains are
# stitched by location, which keeps every input driven and adds no wire pull.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^SDFH} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} $name -> drive vt]} {
    lappend unscannable "[$inst getName] ($name)"
    continue
  }

  # SDFH has two more pins than DFFHQN, so swapMaster refuses it: rebuild the
  # instance under the same name instead
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $instance_name]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${instance_name}_scan_qn"]
  }
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm SI] connect $output
  incr swapped
}

# clock gates are sequential in odb, and need no swap
set remaining {}
foreach entry $unscannable {
  if {![regexp {\((ICG|DLL)} $entry]} {
    lappend remaining $entry
  }
}
if {[llength $remaining]} {
  utl::error FLW 910 "[llength $remaining] flops have no scan twin: [lrange $remaining 0 9]"
}
utl::info FLW 911 "Swapped $swapped flops to SDFH."
