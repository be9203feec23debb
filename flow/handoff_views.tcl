# Colusa-BPD hand-off views: one corner's timing model, and the abstract LEF, from the final database
#
# Run through the flow's 'run' target with CORNERS naming one corner (the Makefile's handoff target runs it
# once for slow and once for fast). With both corners loaded in one session, the fast model takes the slow
# corner's clock-to-output, which would hide hold misses at the integrating level.
#
# The model is written from the functional constraints without their set_driving_cell line: with a driving
# cell on the clock port, write_timing_model counts that driver's delay into every arc.

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "handoff_views.tcl writes one corner a session; CORNERS is '$::env(CORNERS)'"
}
set corner [lindex $::env(CORNERS) 0]

# The functional constraints without driving cells, written beside the results
set in [open $::env(COLUSA_FUNC_SDC)]
set text [read $in]
close $in
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "no set_driving_cell line in $::env(COLUSA_FUNC_SDC); the views' constraints were not derived"
}
set views_sdc $::env(RESULTS_DIR)/colusa_bpd_views.sdc
set out [open $views_sdc w]
puts $out "# Written by flow/handoff_views.tcl from [file tail $::env(COLUSA_FUNC_SDC)], without set_driving_cell"
puts $out [join $kept \n]
close $out

# Port budgets follow the built tree, as at sign-off
set ::clock_tree_built 1
load_design 6_final.odb [file tail $views_sdc]
if {![file exists $::env(RESULTS_DIR)/6_final.spef]} {
  error "no 6_final.spef in $::env(RESULTS_DIR)"
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/colusa_bpd_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/colusa_bpd.lef
}
puts "Hand-off views: colusa_bpd_$corner.lib written from [file tail $views_sdc] ($dropped set_driving_cell line dropped)"
