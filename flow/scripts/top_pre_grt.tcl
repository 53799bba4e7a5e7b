# Clock nets of the top without their non-default rule
#
# The tree builder gives the clock's root nets double spacing. With the
# strip's horizontal overflow, the global router then dropped that rule one net
# at a time and ran all its congestion iterations again after each, for over
# half an hour. The rule is dropped on every net before routing instead.

set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 975 "Dropped the non-default rule of $count nets."

