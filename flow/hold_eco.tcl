# Hold repair on the routed database, judged with extracted parasitics
#
# Run through the flow's 'run' target from 5_3_fillcell.odb; writes 5_4_hold.odb, which replaces
# 5_route.odb for the finish steps. Repair after global routing judges hold with estimated parasitics and a
# 10 ps margin, and the extracted layout keeps less: the estimate puts about 20 ps more delay on clock and
# data paths than extraction, which cancels on register paths but costs port paths and some SRAM inputs up
# to 16 ps (runs/restitch_signoff.rst). Here each endpoint near the extracted target gets a delay cell at
# its own pin, so only those nets change, and the router routes the changed nets and keeps the others.
#
# The extraction runs in a session of its own (flow/extract_spef.tcl): extracting in this session before
# routing left the router 802,702 markers at 30% of its first iteration on full pass 7.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# Port budgets from the built tree, as in flow/cts_post.tcl
set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Endpoints within 4 ps of the target are repaired to the target plus a 4 ps guard for the change in
# parasitics that the new wires bring, and a delay cell goes in only where setup has 60 ps before it. BUFx2
# adds about 10 ps at the fast corner, so a short endpoint rarely gets more than it needs. Times in ps, as in
# the library.
set target 6.0
set select 4.0
set guard 4.0
set setup_floor 60.0
set delay_cell BUFx2_ASAP7_75t_R

# Extracted parasitics, from a session of its own, read for each corner
set spef $::env(RESULTS_DIR)/5_4_hold_before.spef
exec env EXTRACT_ODB=5_3_fillcell.odb EXTRACT_SDC=5_route.sdc EXTRACT_SPEF=$spef \
  $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] extract_spef.tcl] >@ stdout 2>@ stderr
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
# Two sites of padding keep the new cells off the pins of the locked cells beside them (eco/apply_change.tcl)
foreach inst [$block getInsts] {
  if {[string match hold_eco_* [$inst getName]]} {
    dpl::set_padding_inst $inst 2 2
  }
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
# A pin left without an access point stops the router (DRT-1231), on nets that were not changed. The net of
# that pin then loses its wires too and the router runs once more. The error carries only its code, so the
# pin is read from this run's log.
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_hold_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)} message]} {
    set routed 1
    break
  }
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log r]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error $message
  }
  foreach {match inst_name pin_name} $pins {
    set net [[[$block findInst [string map {\\ {}} $inst_name]] findITerm $pin_name] getNet]
    puts "Hold ECO: no access point on $inst_name/$pin_name, [$net getName] loses its wires"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {!$routed} {
  error "Hold ECO: the router stopped three times on pins without access points"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_hold.odb

# Extracted again, for the record, after the database is written; sign-off extracts on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_hold_after.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min
puts "Hold ECO: fast-corner endpoints under $target ps after routing:\
  [llength [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]]"
