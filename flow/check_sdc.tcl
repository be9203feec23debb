# Fails if a constraints file still holds a minimum delay, such as the hold margin at memory inputs that
# flow/cts_post.tcl adds for the repairs before routing. flow/hold_eco.tcl runs it on the constraints that it
# hands to the finish steps; tests/checks/memory_inputs/run.sh shows it failing on a bad input.
proc check_no_min_delay {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set_min_delay} $text]} {
    utl::error FLW 973 "$sdc still holds a minimum delay"
  }
}
