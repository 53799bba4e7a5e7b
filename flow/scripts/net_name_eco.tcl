# ECO on a finished database: nets named as an instance get the suffix _net
#
# The scan_en tree of commits c1b4d47 and c2249d5 gave each repeater's output
# net the repeater's own name. The written netlist then declares a wire and a
# cell of the same name, which Yosys refuses, and sign-off found 13 nets
# without parasitics. The tree script now adds the suffix itself; this script
# renames the nets of a database built before that, and changes nothing else.
#   ODB_IN=.../6_1_fill.odb ODB_OUT=.../6_1_fill.odb openroad -exit -no_init flow/scripts/net_name_eco.tcl

foreach name {ODB_IN ODB_OUT} {
  if {![info exists ::env($name)]} { error "set $name" }
}
if {![file exists $::env(ODB_IN)]} { error "missing $::env(ODB_IN)" }
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] still shares its name with an instance"
  }
}
write_db $::env(ODB_OUT)
puts "renamed $renamed nets"
