# Slew, capacitance and fanout of a routed database against their limits, with sign-off's extraction
#
# Run through the flow's 'run' target with CORNERS = slow typ fast (the root Makefile's ELECTRICAL_RUN).
# ELECTRICAL_ODB names the database in RESULTS_DIR, ELECTRICAL_SDC its constraints, ELECTRICAL_SPEF the
# parasitics written (beside the database unless set). The layout is extracted
# in this session with the platform's rules, as sign-off extracts it, and the one SPEF is read for every
# corner. The run fails if any pin is over its limit at any corner, and lists every pin within
# ELECTRICAL_MARGIN (a share, 0.05 unless set) of its limit. With PROBE_WEAKEN set (tests/checks/electrical),
# the driver of the pin with the highest share of its slew limit first becomes the weakest buffer of its
# flavour; wires stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ELECTRICAL_ODB) $::env(ELECTRICAL_SDC)
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] electrical_limits.tcl]
set margin [expr {[info exists ::env(ELECTRICAL_MARGIN)] ? $::env(ELECTRICAL_MARGIN) : 0.05}]

# Port budgets from the built tree, as in flow/cts_post.tcl
set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [expr {[info exists ::env(ELECTRICAL_SPEF)] ? $::env(ELECTRICAL_SPEF) :
  [file join $::env(RESULTS_DIR) [file rootname $::env(ELECTRICAL_ODB)]_check.spef]}]
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

if {[info exists ::env(PROBE_WEAKEN)] && $::env(PROBE_WEAKEN)} {
  set worst [lindex [electrical_pins 0.0 1 0] 0]
  set net [get_nets -of_objects [get_pins [lindex $worst 0]]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![regexp {^BUFx\d+f?(_ASAP7_75t_\w+)$} $master -> flavour]} {
    utl::error FLW 1104 "probe: the worst net [get_full_name $net] is driven by $master, not a buffer"
  }
  replace_cell $inst [lindex [get_lib_cells */BUFx2$flavour] 0]
  puts "Electrical check: probe, [get_full_name $inst] on [get_full_name $net] from $master to BUFx2$flavour"
}

set near [electrical_pins [expr {1.0 - $margin}]]
set over {}
foreach entry $near {
  lassign $entry pin kind corner value limit
  if {$value > $limit} {
    lappend over $entry
  }
}
foreach entry [electrical_pins 0.0 1 0] {
  puts "Electrical check: worst of its kind at its corner: [electrical_format $entry]"
}
foreach entry $near {
  puts "Electrical check: near or over: [electrical_format $entry]"
}
puts "Electrical check: worst setup and hold slack over the corners (ps):"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "Electrical check: [llength $near] pins within [expr {100.0 * $margin}]% of a limit, [llength $over] over a limit,\
  at corners $::env(CORNERS)"
if {[llength $over]} {
  puts "CHECK FAIL electrical: [llength $over] pins over a limit, worst [electrical_format [lindex $over 0]]"
  utl::error FLW 1105 "[llength $over] pins over their slew, capacitance or fanout limit with extracted parasitics;\
    worst [electrical_format [lindex $over 0]]"
}
puts "CHECK PASS electrical: no pin over its slew, capacitance or fanout limit at corners $::env(CORNERS),\
  [llength $near] within [expr {100.0 * $margin}]%"
