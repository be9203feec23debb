# Hold at the fast corner with estimated or extracted parasitics, endpoint by endpoint (a report, no verdict)
#
# Run through the flow's 'run' target. HOLD_ODB and HOLD_SDC name the database and its constraints in the
# results folder; HOLD_SPEF names an extracted SPEF, or is empty for the global-route estimate. With
# HOLD_PINS empty the endpoints under HOLD_SLACK_MAX ps are listed; otherwise the endpoints in that file.
# Each line of HOLD_OUT: endpoint, startpoint, slack, data arrival and required time (ps).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) $::env(HOLD_SDC)

set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]

if {$::env(HOLD_SPEF) eq ""} {
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $::env(HOLD_SPEF)
  read_spef -corner fast $::env(HOLD_SPEF)
}
report_worst_slack -min

proc path_line {path_end} {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  set last [lindex [get_property $path_end points] end]
  set arrival [get_property $last arrival]
  set required [get_property $last required]
  return [format "%s\t%s\t%.2f\t%.2f\t%.2f" $endpoint $startpoint $slack $arrival $required]
}

set out [open $::env(HOLD_OUT) w]
if {$::env(HOLD_PINS) eq ""} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MAX)] {
    lappend lines [path_line $path_end]
  }
  foreach line $lines {
    puts $out $line
  }
} else {
  set in [open $::env(HOLD_PINS)]
  set names [split [string trim [read $in]] \n]
  close $in
  foreach name $names {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports $name]
    }
    set ends [find_timing_paths -to $pins -path_delay min -corner fast -endpoint_path_count 1]
    puts $out [path_line [lindex $ends 0]]
  }
}
close $out
