# Memory input pins: every input pin of the 22 memories but their clock pins, as timing pins.
# Sourced by flow/cts_post.tcl, which raises the hold requirement there for the repairs of the tree and global
# routing stages, and by flow/hold_eco.tcl, which takes that margin off again before it judges the goal.
proc memory_input_pins {} {
  set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
  if {[llength $memories] != 22} {
    utl::error FLW 971 "found [llength $memories] memories, not 22"
  }
  set pins {}
  foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 972 "the memories have no input pins besides their clocks"
  }
  return $pins
}
