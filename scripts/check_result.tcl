# PASS and FAIL lines of the project's own checks, counted in failed and passed

set failed 0
set passed 0

proc result {ok what} {
  global failed passed
  if {$ok} {
    puts "PASS  $what"
    incr passed
  } else {
    puts "FAIL  $what"
    incr failed
  }
}
