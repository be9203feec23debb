# One case of tests/checks/memory_inputs/run.sh: PROBE_CASE names it, PROBE_ODB and PROBE_SDC its inputs.
# Prints a CHECK line and exits 1 when the procedure under test failed.
source [file join [file dirname [info script]] .. .. .. flow memory_inputs.tcl]
source [file join [file dirname [info script]] .. .. .. flow check_sdc.tcl]
set case $::env(PROBE_CASE)
if {[catch {
  if {$case eq "sdc"} {
    check_no_min_delay $::env(PROBE_SDC)
    set result "no minimum delay in $::env(PROBE_SDC)"
  } else {
    read_db $::env(PROBE_ODB)
    if {$case eq "one_memory_less"} {
      set block [ord::get_db_block]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          odb::dbInst_destroy $inst
          break
        }
      }
    }
    set result "[llength [memory_input_pins]] memory input pins"
  }
} message]} {
  puts "CHECK FAIL $case: $message"
  exit 1
}
puts "CHECK PASS $case: $result"
exit 0
