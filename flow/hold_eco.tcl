# Hold repair on the routed database, judged with extracted parasitics
#
# Run through the flow's 'run' target from 5_3_fillcell.odb; writes 5_4_hold.odb. Repair after global
# routing judges hold with estimated parasitics and a 10 ps margin, and the extracted layout keeps less.
# Here each endpoint near the extracted target gets delay cells at its own pin, so only those nets change,
# and the router then repairs the changed nets.
#
# Not part of the flow: on full pass 7 the placement of 11 cells went through, but the router then took up
# every net again (717,268 guides, 802,702 markers at 30% of its first iteration) and was stopped
# (runs/restitch_signoff.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# Port budgets from the built tree, as in flow/cts_post.tcl
set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Endpoints within 2 ps of the target are repaired to the target plus a 4 ps guard for the change in
# parasitics that the new wires bring, and a delay cell goes in only where setup has 60 ps before it. BUFx2 adds about 10 ps at the fast corner, so
# a short endpoint rarely gets more than it needs. Times in ps, as in the library.
set target 6.0
set select 2.0
set guard 4.0
set setup_floor 60.0
set delay_cell BUFx2_ASAP7_75t_R

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_hold_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min

proc endpoint_slack {pin delay corner} {
  set ends [find_timing_paths -to $pin -path_delay $delay -corner $corner -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Endpoints near the target at the fast corner. A later search frees the path ends of an earlier
# one, so names and slacks are copied out first.
set found {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr {$target + $select}]] {
  lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
set short {}
foreach entry $found {
  lassign $entry name hold
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports $name]
  }
  lappend short [list $name $hold [endpoint_slack $pins max slow]]
}
puts "Hold ECO: [llength $short] endpoints under [expr {$target + $select}] ps at the fast corner, extracted"
foreach entry [lrange [lsort -real -index 1 $short] 0 19] {
  puts [format "Hold ECO: %-60s hold %+7.2f ps setup %+8.2f ps" {*}$entry]
}

# Estimated parasitics from here on, so the effect of each delay cell can be measured. An endpoint's
# predicted extracted slack is its extracted slack plus the change in its estimated slack.
estimate_parasitics -placement
set repair {}
set skipped {}
foreach entry $short {
  lassign $entry name hold setup
  if {![llength [get_pins -quiet $name]]} {
    lappend skipped [list $name "output port"]
    continue
  }
  if {$setup eq "" || $setup < $setup_floor} {
    lappend skipped [list $name "setup slack $setup ps under the $setup_floor ps floor"]
    continue
  }
  set pin [get_pins $name]
  dict set repair $name [list $hold $setup [endpoint_slack $pin min fast] [endpoint_slack $pin max slow] 0]
}

global_route -start_incremental

set count 0
set changed_nets {}
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  dict for {name record} $repair {
    lassign $record hold setup hold_estimate setup_estimate cells
    set pin [get_pins $name]
    set now [endpoint_slack $pin min fast]
    set predicted [expr {$hold + $now - $hold_estimate}]
    if {$predicted >= $target + $guard} continue
    set setup_now [expr {$setup + [endpoint_slack $pin max slow] - $setup_estimate}]
    if {$setup_now < $setup_floor} {
      puts "Hold ECO: $name stops at $cells cells, setup would fall to [format %.1f $setup_now] ps"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend changed_nets [[$iterm getNet] getName]
    set box [$iterm getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name hold_eco_$count -net_name hold_eco_net_$count
    lappend changed_nets [[$iterm getNet] getName]
    dict set repair $name [list $hold $setup $hold_estimate $setup_estimate [expr {$cells + 1}]]
    incr count
    incr inserted
  }
  puts "Hold ECO: round $round inserted $inserted delay cells"
  if {!$inserted} break
  estimate_parasitics -placement
}

# Predicted result for each repaired endpoint
set left 0
dict for {name record} $repair {
  lassign $record hold setup hold_estimate setup_estimate cells
  set pin [get_pins $name]
  set predicted [expr {$hold + [endpoint_slack $pin min fast] - $hold_estimate}]
  set setup_predicted [expr {$setup + [endpoint_slack $pin max slow] - $setup_estimate}]
  if {$predicted < $target} {
    incr left
  }
  puts [format "Hold ECO: %-60s %d cells, hold %+6.2f -> %+6.2f ps, setup %+7.2f -> %+7.2f ps" \
    $name $cells $hold $predicted $setup $setup_predicted]
}
foreach entry $skipped {
  puts "Hold ECO: [lindex $entry 0] not repaired ([lindex $entry 1])"
}
puts "Hold ECO: $count delay cells at [dict size $repair] endpoints, $left predicted under $target ps,\
  [llength $skipped] not repaired"

# Only the new cells move: everything else is locked around legalization
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {[string match hold_eco_* [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# The changed nets lose their wires and are routed again
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_hold_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extracted again, for the record; sign-off extracts on its own
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_hold_after.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min
puts "Hold ECO: fast-corner endpoints under $target ps after routing:\
  [llength [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]]"

orfs_write_db $::env(RESULTS_DIR)/5_4_hold.odb
