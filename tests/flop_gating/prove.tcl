# Equivalence of the gated registers with the ungated RTL of the base revision
# Run from the project root: yosys -c tests/flop_gating/prove.tcl, with BASE set to that revision

# Each proof builds a module twice, from the base revision (gold) and from rtl/ (gate), with the clock gate
# cells modelled by rtl/macros/ICGx1_ASAP7_75t_L.v. clk2fflogic turns the flops and the gate latches into
# logic on one global clock, on which clk toggles freely, so one proof covers every clock pattern. A
# submodule that the proof does not cover is cut out, its outputs becoming free inputs and its inputs
# outputs that must match. Every proof runs once with scan_en held at 0 and once with it free.

set base $::env(BASE)
set work [exec mktemp -d /tmp/colusa_bpd_gating.XXXXXX]
set failures 0

proc base_file {name} {
  global base work
  file mkdir $work/base
  set target $work/base/$name
  if {![file exists $target]} {
    exec git show $base:rtl/$name > $target
  }
  return $target
}

# Copy of a worktree file with one piece of text replaced, for the case that must fail
proc edit_copy {name old new} {
  global work
  set handle [open rtl/$name r]
  set text [read $handle]
  close $handle
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    error "rtl/$name: the text to change is not found exactly once: $old"
  }
  set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
  set target $work/bad[llength [glob -nocomplain $work/bad*]]/$name
  file mkdir [file dirname $target]
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
  return $target
}

proc build {top files cut scan name} {
  set options {}
  foreach module $cut {
    lappend options --blackboxed-module $module
  }
  yosys read_slang --top $top --single-unit --ignore-timing --ignore-assertions {*}$options {*}$files \
    rtl/bpd_clock_gate.sv rtl/macros/ICGx1_ASAP7_75t_L.v
  yosys proc
  yosys memory
  yosys flatten
  foreach module $cut {
    yosys expose -cut t:$module %co1 w:* %i
    yosys expose t:$module %ci1 w:* %i
    yosys delete t:$module
  }
  if {$scan eq "held"} {
    yosys delete -port w:scan_en
    yosys connect -set scan_en 1'b0
  }
  yosys opt_clean
  yosys clk2fflogic
  yosys rename $top $name
}

# Prove gate equal to gold and compare the outcome with expect, "equivalent" or "different"
proc prove {label top gold_files gate_files cut expect} {
  global work failures
  foreach scan {held free} {
    puts "=== $label, scan_en $scan"
    yosys design -reset
    build $top $gold_files $cut $scan gold
    yosys design -stash gold
    build $top $gate_files $cut $scan gate
    yosys design -copy-from gold -as gold gold
    yosys equiv_make gold gate equiv
    yosys hierarchy -top equiv
    yosys equiv_simple -seq 4
    yosys equiv_induct -seq 4
    yosys tee -q -o $work/status.txt equiv_status
    set handle [open $work/status.txt r]
    set status [read $handle]
    close $handle
    if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
      error "equiv_status gave no count"
    }
    if {$proven == 0} {
      error "$label: no matched signal to prove"
    }
    puts "$proven of [expr {$proven + $unproven}] matched signals proved equal"
    set outcome [expr {$unproven == 0 ? "equivalent" : "different"}]
    if {$outcome eq $expect} {
      puts "RESULT $label, scan_en $scan: $outcome, as expected"
    } else {
      puts "RESULT $label, scan_en $scan: $outcome, expected $expect"
      incr failures
    }
  }
}

# Configuration registers, layer table and schedule starts
prove bpd_config bpd_config \
  [list [base_file bpd_config.sv] rtl/bpd_sync.sv] \
  [list rtl/bpd_config.sv rtl/bpd_sync.sv] \
  {} equivalent

# Window results and window counters, with the configuration cut out
prove bpd_ctrl bpd_ctrl \
  [list [base_file bpd_ctrl.sv] rtl/bpd_config.sv rtl/bpd_sync.sv] \
  [list rtl/bpd_ctrl.sv rtl/bpd_config.sv rtl/bpd_sync.sv] \
  {bpd_config} equivalent

# A layer gate opened by the schedule-start decode, and a counter gate that misses the reset, must be found
prove "bpd_config with the start decode on the layer gate" bpd_config \
  [list [base_file bpd_config.sv] rtl/bpd_sync.sv] \
  [list [edit_copy bpd_config.sv ".enable    (apply && is_layer(entry_address))," \
    ".enable    (apply && is_start(entry_address)),"] rtl/bpd_sync.sv] \
  {} different

prove "bpd_ctrl without reset in the count enable" bpd_ctrl \
  [list [base_file bpd_ctrl.sv] rtl/bpd_config.sv rtl/bpd_sync.sv] \
  [list [edit_copy bpd_ctrl.sv ".enable    (rst || window_end)," ".enable    (window_end),"] \
    rtl/bpd_config.sv rtl/bpd_sync.sv] \
  {bpd_config} different

exec rm -rf $work
if {$failures > 0} {
  puts "FAIL: $failures proofs did not give the expected outcome"
  exit 1
}
puts "PASS: every proof gave the expected outcome"
