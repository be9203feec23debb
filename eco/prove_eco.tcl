# Equivalence proof of the change order's netlist against the revision's synthesized netlist
# Run from the project root: ECO_GOLD=SYNTH.v ECO_GATE=ECO.v ECO_LIBERTY="LIB..." [ECO_RENAME="GATE GOLD ..."]
#   yosys -c eco/prove_eco.tcl
# It is a second proof beside sign-off's equiv, which has left next states undecided on some netlists. ECO_RENAME
# pairs the spare flops that the metal-only revision uses with the registers of the revision's netlist that
# they implement, since registers are matched by name.

set root [file normalize [file join [file dirname [info script]] ..]]
set work [exec mktemp -d /tmp/colusa_bpd_eco_proof.XXXXXX]

# Clock gate types of both netlists, as black boxes
set gates {}
foreach netlist [list $::env(ECO_GOLD) $::env(ECO_GATE)] {
  set handle [open $netlist r]
  foreach {match type} [regexp -all -inline -line {^\s*(ICG\w+)\s} [read $handle]] {
    lappend gates $type
  }
  close $handle
}
set handle [open $work/clock_gates.v w]
foreach type [lsort -unique $gates] {
  puts $handle "module $type (input CLK, input ENA, input SE, output GCLK);\nendmodule"
}
close $handle

# Cell library, read once
foreach liberty $::env(ECO_LIBERTY) {
  yosys read_liberty -ignore_miss_func $liberty
}
yosys read_verilog -lib $work/clock_gates.v
foreach model [glob $root/rtl/macros/fake*.v] {
  yosys read_verilog -sv -lib $model
}
yosys design -save cells

proc ports {name direction} {
  global work
  yosys tee -q -o $work/ports.txt select -list $name/$direction:*
  set handle [open $work/ports.txt r]
  set found {}
  foreach line [split [read $handle] \n] {
    if {[string match "$name/*" $line]} {
      lappend found [string range $line [string length $name/] end]
    }
  }
  close $handle
  return [lsort $found]
}

# Each flop becomes a register named after its instance (INSTANCE.IQN), which both netlists share, and is
# cut there: its output becomes an input, and its data and clock become outputs, like the pins of the macros
# and clock gates. ABC then proves the combinational miter. scan_en is tied to 0, and scan_out, which only
# the layout drives, is compared in neither netlist.
# Registers are renamed ahead of the flattening, which names each flop's state after its instance. Yosys
# names a register after the kind that it inferred ($_DFF_P_, $_SDFF_PP1_ and so on), which a changed next
# state can change, so that suffix becomes .reg on both sides, and the named spare flops take the name of
# their register with .reg too.
proc prepare {netlist name {renames {}}} {
  global work
  yosys design -load cells
  yosys read_verilog $netlist
  yosys hierarchy -top colusa_bpd
  yosys cd colusa_bpd
  foreach {from to} $renames {
    yosys rename "\\$from" "\\$to.reg"
  }
  yosys tee -q -o $work/cells.txt select -list c:*
  set handle [open $work/cells.txt r]
  foreach line [split [read $handle] \n] {
    if {![regexp {^colusa_bpd/(.*\$_[A-Z0-9_]+_)$} $line -> cell]} continue
    yosys rename "\\$cell" "\\[regsub {\$_[A-Z0-9_]+_$} $cell {.reg}]"
  }
  close $handle
  yosys cd
  yosys flatten
  yosys delete -port w:scan_en
  yosys connect -nounset -set scan_en 1'b0
  yosys delete -port w:scan_out*
  yosys opt_clean
  yosys rename -hide w:* w:*.IQN %d x:* %d
  yosys expose -evert-dff
  yosys expose -evert t:fake* t:ICG*
  yosys opt_clean
  yosys rename colusa_bpd $name
}

prepare $::env(ECO_GOLD) gold
yosys design -stash gold
prepare $::env(ECO_GATE) gate [expr {[info exists ::env(ECO_RENAME)] ? $::env(ECO_RENAME) : {}}]
yosys design -copy-from gold -as gold gold

# Points that only one netlist has. An output there is dropped with the logic behind it (the synthesized
# netlist keeps registers that feed nothing, which the flow removes); an input of one side only stays and
# is then free, which can only fail the proof.
set one_sided 0
foreach direction {o i} {
  set gold_ports [ports gold $direction]
  set gate_ports [ports gate $direction]
  foreach {name own other} [list gold $gold_ports $gate_ports gate $gate_ports $gold_ports] {
    foreach port $own {
      if {[lsearch -sorted -exact $other $port] < 0} {
        incr one_sided
        puts "ECO proof: [expr {$direction eq "o" ? "output" : "input"}] $port only in $name"
        yosys delete -port $name/w:[string map {[ ? ] ?} $port]
      }
    }
  }
  yosys opt_clean
}
puts "ECO proof: [llength [ports gold o]] outputs and [llength [ports gold i]] inputs compared, $one_sided points in one netlist only"

yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys techmap
yosys opt -fast
yosys aigmap
yosys write_aiger $work/miter.aig
set result [exec yosys-abc -c "read_aiger $work/miter.aig; print_stats; iprove" 2>@1]
puts $result
if {![regexp {\mUNSATISFIABLE\M} $result]} {
  error "RESULT eco_equivalence: FAIL, the miter of the two netlists is not proved constant"
}
puts "RESULT eco_equivalence: PASS, the netlists are equivalent"
