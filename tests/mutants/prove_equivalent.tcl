# Equivalence proofs of the surviving mutants
# Run from the project root: yosys -c tests/mutants/prove_equivalent.tcl

# Each proof builds the module twice, once from rtl/ and once with the mutant written into a copy, and
# matches the two by signal name. An SRAM macro is cut out, so its read data becomes a free input and its
# address, enables and write data become outputs that must match. clk2fflogic turns every flop and the
# clock gate latches into logic on one global clock, so clk and ring_clk may toggle freely. An RTL module
# named in the macro list is cut out the same way, and a macro may name the wires to cut, for a net that
# carries different names in the two builds. A proof with scan_en held ties the test pin of every clock
# gate to 0, as in functional mode.
#
# Mutant 102 changes a register that repair reads only in some states, so its last part is a temporal
# induction on the whole block (SymbiYosys), with the invariants written in tests/mutants/flag_reads.sv.

set work [exec mktemp -d /tmp/colusa_bpd_mutants.XXXXXX]
set failures 0

proc edit_copy {source edits target} {
  set handle [open $source r]
  set text [read $handle]
  close $handle
  foreach {old new} $edits {
    set first [string first $old $text]
    if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
      error "$source: the text to change is not found exactly once: $old"
    }
    set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
}

proc build {top files macros name gates scan} {
  set options {}
  foreach entry $macros {
    set macro [lindex $entry 0]
    if {[file exists rtl/macros/$macro.v]} {
      yosys read_verilog -sv -lib rtl/macros/$macro.v
    } else {
      lappend options --blackboxed-module $macro
    }
  }
  yosys read_slang --top $top --single-unit --ignore-timing --ignore-assertions {*}$options {*}$files \
    rtl/macros/ICGx1_ASAP7_75t_L.v
  yosys proc
  yosys memory
  yosys flatten
  foreach entry $macros {
    set macro [lindex $entry 0]
    set wires [expr {[llength $entry] > 1 ? [lindex $entry 1] : "w:*"}]
    yosys expose -cut t:$macro %co1 {*}$wires %i
    yosys expose t:$macro %ci1 {*}$wires %i
    yosys delete t:$macro
  }
  if {$scan eq "held"} {
    yosys delete -port w:scan_en
    yosys connect -set scan_en 1'b0
  }
  yosys opt_clean
  if {$gates} {
    yosys clk2fflogic
  }
  yosys rename $top $name
}

# Compare the two builds. A name in blacklist stays unmatched, for a register that the mutant changes only
# in cycles where nothing reads it, and expect is "equivalent" or "different". The proofs look back seq
# steps, which must reach past a chain of unmatched registers. Sources without clock gates (rewritten by
# ungate below) need no clk2fflogic, and a step is then one clock cycle. scan is "free" or "held".
proc prove {label top gold_files gate_files macros blacklist expect {seq 2} {gates 1} {scan free}} {
  global work failures
  puts "=== $label"
  yosys design -reset
  build $top $gold_files $macros gold $gates $scan
  yosys design -stash gold
  build $top $gate_files $macros gate $gates $scan
  yosys design -copy-from gold -as gold gold
  set list_file $work/blacklist.txt
  set handle [open $list_file w]
  puts $handle [join $blacklist "\n"]
  close $handle
  yosys equiv_make -blacklist $list_file gold gate equiv
  yosys hierarchy -top equiv
  yosys equiv_simple -seq $seq
  yosys equiv_induct -seq $seq
  yosys tee -q -o $work/status.txt equiv_status
  set handle [open $work/status.txt r]
  set status [read $handle]
  close $handle
  if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
    error "equiv_status gave no count"
  }
  puts "$proven of [expr {$proven + $unproven}] matched signals proved equal"
  set outcome [expr {$unproven == 0 ? "equivalent" : "different"}]
  if {$outcome eq $expect} {
    puts "RESULT $label: $outcome, as expected"
  } else {
    puts "RESULT $label: $outcome, expected $expect"
    incr failures
  }
}

# Rewrite every clock gate as a clock enable on the flop block that follows it. The enable of a gate is
# sampled just before the rising edge, like a flop's enable, and the induction below then runs on one
# clock without the latches.
proc close_paren {text open} {
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "(" {incr depth}
      ")" {
        incr depth -1
        if {$depth == 0} {
          return $i
        }
      }
    }
  }
  error "unbalanced parenthesis"
}

proc ungate {source target} {
  set handle [open $source r]
  set text [read $handle]
  close $handle
  while {[regexp -indices {bpd_clock_gate\s+\w+\s*\(} $text match]} {
    set start [lindex $match 0]
    set open [lindex $match 1]
    set close [close_paren $text $open]
    set ports [string range $text [expr {$open + 1}] [expr {$close - 1}]]
    array unset port
    set at 0
    while {[regexp -start $at -indices {\.(\w+)\s*\(} $ports found name]} {
      set value_open [lindex $found 1]
      set value_close [close_paren $ports $value_open]
      set port([string range $ports {*}$name]) \
        [string trim [string range $ports [expr {$value_open + 1}] [expr {$value_close - 1}]]]
      set at $value_close
    }
    set text [string replace $text $start [string first ";" $text $close] ""]
    set old "always_ff @(posedge $port(gated_clk)) begin"
    set new "always_ff @(posedge $port(clk)) if (($port(enable)) || $port(scan_en)) begin"
    set first [string first $old $text $start]

    # A memory wrapper's gate drives only its macro's clock pin, and the macro then takes the clock
    # itself. Its enable is the macro's own select, so the macro model does the same on either clock.
    if {$first < 0} {
      set old "($port(gated_clk))"
      set new "($port(clk))"
      set first [string first $old $text $start]
    }
    if {$first < 0} {
      error "$source: $port(gated_clk) drives neither a flop block nor a macro after its gate"
    }
    set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
  }
  foreach {found clock} [regexp -all -inline {posedge (\w+)} $text] {
    if {$clock ni {clk ring_clk}} {
      error "$source: a flop block is still on $clock"
    }
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
}

# Prove the assertions of tests/mutants/flag_reads.sv by induction over the block with the given lane and
# harness. The ring, the configuration registers, the control's convergence, collision and output-done
# inputs, and the parity that lane 1 loads into its flags are cut free.
proc induct {label lane harness expect} {
  global work failures
  puts "=== $label"
  set run $work/induct[llength [glob -nocomplain $work/induct*]]
  file mkdir $run
  set macros {fakeram7_64x28 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64}
  set sources {}
  foreach source [glob rtl/*.sv] {
    if {[file tail $source] ni {bpd_lane.sv bpd_clock_gate.sv}} {
      lappend sources $source
    }
  }
  lappend sources $lane
  set names {}
  set files {}
  foreach source $sources {
    ungate $source $run/[file tail $source]
    lappend names [file tail $source]
    lappend files [file normalize $run/[file tail $source]]
  }
  set script {}
  foreach macro $macros {
    lappend script "read_verilog -sv -lib $macro.v"
    lappend files [file normalize rtl/macros/$macro.v]
  }
  lappend script "read_slang --top flag_reads --single-unit --ignore-timing --blackboxed-module bpd_ring\
    $names [file tail $harness]"
  lappend files [file normalize $harness]
  lappend script "proc" "delete t:\$check a:src=*[file tail $harness]* %d" "memory" "opt_clean"
  foreach cell [concat $macros bpd_ring] {
    lappend script "expose -cut t:$cell %co1 w:* %i" "expose t:$cell %ci1 w:* %i" "delete t:$cell"
  }
  lappend script \
    "expose -cut w:u_dut.u_ctrl.layer_table w:u_dut.u_ctrl.cfg_checks w:u_dut.u_ctrl.cfg_max_iter w:u_dut.cfg_rst" \
    "expose -cut w:u_dut.iter_clean w:u_dut.collision w:u_dut.output_done" \
    "expose -cut w:u_dut.u_array.g_lane\[1\].u_lane.check_unsat" \
    "delete -output w:*" "opt_clean" "setundef -undriven -anyseq" "setundef -anyseq" "opt -fast"
  set handle [open $run/flags.sby w]
  puts $handle "\[options\]\nmode prove\ndepth 6\n\n\[engines\]\nsmtbmc yices\n"
  puts $handle "\[script\]\n[join $script \n]\n"
  puts $handle "\[files\]\n[join $files \n]"
  close $handle
  catch {exec sby -f $run/flags.sby >& $run/sby.log}
  set handle [open $run/sby.log r]
  set log [read $handle]
  close $handle
  if {[regexp {DONE \(PASS} $log]} {
    set outcome equivalent
    set detail "induction passed"
  } elseif {[regexp {Assert failed in flag_reads: ([^ ]+)} $log -> where]} {
    set outcome different
    set detail "induction fails at $where"
  } else {
    error "$label: SymbiYosys gave no verdict, see $run/sby.log"
  }
  puts $detail
  if {$outcome eq $expect} {
    puts "RESULT $label: $outcome, as expected"
  } else {
    puts "RESULT $label: $outcome, expected $expect"
    incr failures
  }
}

set ctrl_files {rtl/bpd_config.sv rtl/bpd_sync.sv rtl/bpd_clock_gate.sv}

# The lanes take layer_start only as (layer_start || layer_stop) and (layer_start && layer_first), so
# both builds of bpd_ctrl put out those two terms in place of the raw pulses.
set lane_view {
  "  output logic         layer_start,\n"
  "  output logic         lane_boundary,\n"
  "  output logic         layer_first,\n"
  "  output logic         lane_first,\n"
  "  // configuration registers\n"
  "  logic layer_start;\n  logic layer_first;\n\n  assign lane_boundary = layer_start || layer_stop;\n  assign lane_first = layer_start && layer_first;\n\n  // configuration registers\n"
}

# Mutant: layer_start also set in the branch that raises layer_stop (rtl/bpd_ctrl.sv:232)
set stop_start {
  "              layer_stop <= 1'b1;\n"
  "              layer_stop <= 1'b1;\n              layer_start <= 1'b1;\n"
}

# Mutant: 'engine == EngineOff' stuck at 1 for layer_first (rtl/bpd_ctrl.sv:219)
set first_on_go {
  "      layer_first <= 1'b0;\n      layer_stop  <= 1'b0;\n"
  "      layer_first <= go;\n      layer_stop  <= 1'b0;\n"
}

# Mutant: restart stuck at 0 for pending (rtl/bpd_sched.sv:138)
set pending_restart {
  "        next_valid[l] <= 1'b0;\n        pending[l] <= 1'b0;\n        index[l] <= '0;\n      end else begin\n"
  "        next_valid[l] <= 1'b0;\n        pending[l] <= grant[l];\n        index[l] <= '0;\n      end else begin\n"
}

# Mutant: in_header stuck at 1 for packet_write (rtl/bpd_ring.sv:150)
set write_every_cycle {
  "    end else if (in_header) begin\n      packet_read    <= addressed && !is_write && header_accept;\n      packet_write   <= addressed && is_write && header_accept;\n"
  "    end else begin\n      packet_write   <= addressed && is_write && header_accept;\n      if (in_header) begin\n      packet_read    <= addressed && !is_write && header_accept;\n"
  "      packet_push    <= addressed && is_write && header_accept && core_bound;\n    end\n"
  "      packet_push    <= addressed && is_write && header_accept && core_bound;\n      end\n    end\n"
}

# Bit 15 of the entry that a lane reads replaced by a free input. Both builds get the input port.
set noise_port {
  "  input  logic [15:0] rd_entry,\n"
  "  input  logic [15:0] rd_entry,\n  input  logic        noise,\n"
}
set entry_bit15 {
  "    posterior <= rd_entry;\n"
  "    posterior <= rd_entry ^ {noise, 15'd0};\n"
}

file mkdir $work/view $work/stop $work/stop_raw $work/first $work/sched $work/ring $work/lane_port $work/lane
edit_copy rtl/bpd_ctrl.sv $lane_view $work/view/bpd_ctrl.sv
edit_copy $work/view/bpd_ctrl.sv $stop_start $work/stop/bpd_ctrl.sv
edit_copy rtl/bpd_ctrl.sv $stop_start $work/stop_raw/bpd_ctrl.sv
edit_copy rtl/bpd_ctrl.sv $first_on_go $work/first/bpd_ctrl.sv
edit_copy rtl/bpd_sched.sv $pending_restart $work/sched/bpd_sched.sv
edit_copy rtl/bpd_ring.sv $write_every_cycle $work/ring/bpd_ring.sv
edit_copy rtl/bpd_lane.sv $noise_port $work/lane_port/bpd_lane.sv
edit_copy $work/lane_port/bpd_lane.sv $entry_bit15 $work/lane/bpd_lane.sv

prove "bpd_ctrl.sv:232, layer_start with layer_stop, as the lanes see it" bpd_ctrl \
  [list $work/view/bpd_ctrl.sv {*}$ctrl_files] [list $work/stop/bpd_ctrl.sv {*}$ctrl_files] {} {layer_start} equivalent

prove "bpd_ctrl.sv:219, engine == EngineOff stuck at 1 for layer_first" bpd_ctrl \
  [list rtl/bpd_ctrl.sv {*}$ctrl_files] [list $work/first/bpd_ctrl.sv {*}$ctrl_files] {} {} equivalent

prove "bpd_sched.sv:138, restart stuck at 0 for pending" bpd_sched \
  {rtl/bpd_sched.sv rtl/bpd_sram_256x64.sv rtl/bpd_clock_gate.sv} \
  [list $work/sched/bpd_sched.sv rtl/bpd_sram_256x64.sv rtl/bpd_clock_gate.sv] {fakeram_256x64} {} equivalent

prove "bpd_ring.sv:150, in_header stuck at 1 for packet_write" bpd_ring \
  {rtl/bpd_ring.sv rtl/bpd_ring_fifo.sv rtl/bpd_sync.sv rtl/bpd_clock_gate.sv} \
  [list $work/ring/bpd_ring.sv rtl/bpd_ring_fifo.sv rtl/bpd_sync.sv rtl/bpd_clock_gate.sv] {} {packet_write} equivalent

prove "bpd_lane.sv:341, bit 15 of the read entry free" bpd_lane \
  [list $work/lane_port/bpd_lane.sv rtl/bpd_sram_64x28.sv rtl/bpd_clock_gate.sv] \
  [list $work/lane/bpd_lane.sv rtl/bpd_sram_64x28.sv rtl/bpd_clock_gate.sv] {fakeram7_64x28} {posterior} equivalent

# Control: the same layer_start mutant at the raw port of bpd_ctrl must be found different
prove "control, bpd_ctrl.sv:232 at the raw layer_start port" bpd_ctrl \
  [list rtl/bpd_ctrl.sv {*}$ctrl_files] [list $work/stop_raw/bpd_ctrl.sv {*}$ctrl_files] {} {} different

# Mutant 104: the layer decode stuck at 1 in the load of entry 10 of layer_table (rtl/bpd_config.sv:96).
# The table's clock gate still opens only on a layer write, so the extra loads need scan_en high. In the
# netlist every flop is a scan flop, which shifts then and ignores its D input, so the proof holds scan_en
# at 0.
set layer_any_address {
  "      if (apply && is_layer(entry_address) && entry_address[5:0] == i[5:0]) begin\n"
  "      if (apply && (i == 10 || is_layer(entry_address)) && entry_address[5:0] == i[5:0]) begin\n"
}
file mkdir $work/layer
edit_copy rtl/bpd_config.sv $layer_any_address $work/layer/bpd_config.sv
set config_files {rtl/bpd_sync.sv rtl/bpd_clock_gate.sv}

prove "bpd_config.sv:96, layer decode stuck at 1 for entry 10 of layer_table, scan_en at 0" bpd_config \
  [list rtl/bpd_config.sv {*}$config_files] [list $work/layer/bpd_config.sv {*}$config_files] {} {} \
  equivalent 2 1 held

# Control: with scan_en free the forced clock lets the mutant load entry 10 on other writes
prove "control, bpd_config.sv:96 with scan_en free" bpd_config \
  [list rtl/bpd_config.sv {*}$config_files] [list $work/layer/bpd_config.sv {*}$config_files] {} {} \
  different

# Mutant 19, in bpd_array with the lanes cut out. Both builds hand the lanes bit 15 of the read entry as
# 0, which the lane proof above allows, and the gate build replaces bit 15 of bank 3's read word by a free
# input, which covers every value the mutant can store there. Every other reader of the word (the flags
# for repair and output) must then give the same outputs. The regfile is cut at its wrapper's names,
# because the word carries other names in the gate build.
set array_view {
  "  logic [LANES-1:0][15:0] lane_rd_entry;\n"
  "  logic [LANES-1:0][15:0] lane_rd_entry;\n  logic [LANES-1:0][15:0] lane_rd_entry_full;\n\n  for (genvar l = 0; l < LANES; l++) begin : g_view\n    assign lane_rd_entry[l] = {1'b0, lane_rd_entry_full[l][14:0]};\n  end\n"
  "    .lane_entry    (lane_rd_entry),\n"
  "    .lane_entry    (lane_rd_entry_full),\n"
  "  input  logic         syn_wr_en,\n"
  "  input  logic         noise,\n  input  logic         syn_wr_en,\n"
}
set array_bank3 {
  "    bpd_bank u_bank (\n"
  "    bpd_bank u_bank (\n      .noise              (noise && b == 3),\n"
}
set bank_word_noise {
  "  input  logic        rd_en,\n"
  "  input  logic        noise,\n  input  logic        rd_en,\n"
  "  logic [63:0] rdata;\n"
  "  logic [63:0] rdata;\n  logic [63:0] rdata_raw;\n\n  assign rdata = rdata_raw ^ {48'd0, noise, 15'd0};\n"
  "    .rdata (rdata),\n"
  "    .rdata (rdata_raw),\n"
}

# Control: bit 13 of the word (flipped), which the flags read, must be found different
set bank_bit13_noise [lreplace $bank_word_noise 3 3 \
  "  logic \[63:0\] rdata;\n  logic \[63:0\] rdata_raw;\n\n  assign rdata = rdata_raw ^ {50'd0, noise, 13'd0};\n"]

file mkdir $work/array_view $work/array_noise $work/bank15 $work/bank13
edit_copy rtl/bpd_array.sv $array_view $work/array_view/bpd_array.sv
edit_copy $work/array_view/bpd_array.sv $array_bank3 $work/array_noise/bpd_array.sv
edit_copy rtl/bpd_bank.sv $bank_word_noise $work/bank15/bpd_bank.sv
edit_copy rtl/bpd_bank.sv $bank_bit13_noise $work/bank13/bpd_bank.sv

set array_files {rtl/bpd_lane.sv rtl/bpd_sched.sv rtl/bpd_xbar_rd.sv rtl/bpd_xbar_wr.sv rtl/bpd_regfile_64x64.sv
  rtl/bpd_sram_64x28.sv rtl/bpd_sram_256x64.sv rtl/bpd_clock_gate.sv}
set array_macros {bpd_lane fakeram7_64x28 fakeram_256x64 {fakeregfile_64x64 {w:*.u_regfile.*}}}
set entry_names {g_bank[3].u_bank.rd_entry bank_rd_entry u_xbar_rd.bank_entry u_xbar_rd.lane_entry lane_rd_entry_full}

prove "fakeregfile_64x64.v:24, bit 15 of bank 3's read word free, in bpd_array" bpd_array \
  [list $work/array_view/bpd_array.sv rtl/bpd_bank.sv {*}$array_files] \
  [list $work/array_noise/bpd_array.sv $work/bank15/bpd_bank.sv {*}$array_files] \
  $array_macros $entry_names equivalent

prove "control, bit 13 of bank 3's read word free, in bpd_array" bpd_array \
  [list $work/array_view/bpd_array.sv rtl/bpd_bank.sv {*}$array_files] \
  [list $work/array_noise/bpd_array.sv $work/bank13/bpd_bank.sv {*}$array_files] \
  $array_macros $entry_names different

# Mutant 102, part 1: in bpd_lane it changes nothing but the group 1 flags and what chk_unsat shows.
# Both views keep chk_unsat inside the lane.
set flags_view {
  "  output logic        chk_unsat,\n"
  ""
  "  assign chk_unsat = unsat[chk_layer_q];\n"
  "  logic chk_unsat;\n\n  assign chk_unsat = unsat[chk_layer_q];\n"
}
set group1_load {
  "    assign load = window_start_q || (check_valid && sweep && check_layer[5:3] == 3'(g));\n"
  "    assign load = window_start_q || ((g == 1 || check_valid) && sweep && check_layer[5:3] == 3'(g));\n"
}
file mkdir $work/flags_view $work/flags_mutant
edit_copy rtl/bpd_lane.sv $flags_view $work/flags_view/bpd_lane.sv
edit_copy $work/flags_view/bpd_lane.sv $group1_load $work/flags_mutant/bpd_lane.sv

prove "bpd_lane.sv:192, check_valid stuck at 1 for group 1, at every lane output but chk_unsat" bpd_lane \
  [list $work/flags_view/bpd_lane.sv rtl/bpd_sram_64x28.sv rtl/bpd_clock_gate.sv] \
  [list $work/flags_mutant/bpd_lane.sv rtl/bpd_sram_64x28.sv rtl/bpd_clock_gate.sv] {fakeram7_64x28} \
  {g_unsat[1].bits unsat chk_unsat} equivalent

# Part 2: repair uses bit 1 of chk_rd_unsat (lane 1 or lane 5) only where flag_reads.sv says it does.
# The gate build replaces the bit by a free input everywhere else.
set repair_port {
  "  input  logic [3:0]   chk_rd_unsat,\n"
  "  input  logic [3:0]   chk_rd_unsat,\n  input  logic         noise,\n"
}
set repair_noise {
  "  logic [2:0]  scan_count;\n"
  "  logic [2:0]  scan_count;\n  logic        used;\n  logic [3:0]  chk_rd_seen;\n\n  assign used = (scan_valid[1] && check_in_range(scan_word_d2, 2'd1, last_check))\n             || (state == ROW_WRITE && map_entry == MAP_EMPTY && check[1:0] == 2'd1 && check <= last_check);\n  assign chk_rd_seen = chk_rd_unsat ^ {2'b00, noise && !used, 1'b0};\n"
  "      scan_unsat[s] = chk_rd_unsat[s] && check_in_range(scan_word_d2, 2'(s), last_check);\n"
  "      scan_unsat[s] = chk_rd_seen[s] && check_in_range(scan_word_d2, 2'(s), last_check);\n"
  "  assign check_unsat = chk_rd_unsat[check[1:0]] && (check <= last_check);\n"
  "  assign check_unsat = chk_rd_seen[check[1:0]] && (check <= last_check);\n"
}

# Control: the same bit free in every cycle must be found different
set repair_noise_always [lreplace $repair_noise 1 1 \
  "  logic \[2:0\]  scan_count;\n  logic \[3:0\]  chk_rd_seen;\n\n  assign chk_rd_seen = chk_rd_unsat ^ {2'b00, noise, 1'b0};\n"]

file mkdir $work/repair_port $work/repair_noise $work/repair_always
edit_copy rtl/bpd_repair.sv $repair_port $work/repair_port/bpd_repair.sv
edit_copy $work/repair_port/bpd_repair.sv $repair_noise $work/repair_noise/bpd_repair.sv
edit_copy $work/repair_port/bpd_repair.sv $repair_noise_always $work/repair_always/bpd_repair.sv
foreach copy {repair_port repair_noise repair_always} {
  ungate $work/$copy/bpd_repair.sv $work/$copy/bpd_repair_ungated.sv
}

prove "bpd_repair.sv, bit 1 of chk_rd_unsat free outside its uses" bpd_repair \
  $work/repair_port/bpd_repair_ungated.sv $work/repair_noise/bpd_repair_ungated.sv {} \
  {scan_unsat scan_count count_add check_unsat} equivalent 3 0

prove "control, bpd_repair.sv with bit 1 of chk_rd_unsat free in every cycle" bpd_repair \
  $work/repair_port/bpd_repair_ungated.sv $work/repair_always/bpd_repair_ungated.sv {} \
  {scan_unsat scan_count count_add check_unsat} different 3 0

# Part 3: lane 1 of the whole block carries the mutant's flags of group 1 beside the real ones, and the
# induction shows that the two agree wherever repair uses them, from any state after a core reset.
set mutant_beside {
  "  logic [5:0] chk_layer_q;\n"
  "  logic [7:0] mutant_bits;\n  logic       mutant_load;\n  logic       mutant_clk;\n  logic       chk_unsat_mutant;\n\n  assign mutant_load = window_start_q || (sweep && check_layer[5:3] == 3'd1);\n\n  bpd_clock_gate u_mutant_gate (\n    .clk       (clk),\n    .enable    (mutant_load),\n    .scan_en   (scan_en),\n    .gated_clk (mutant_clk)\n  );\n\n  always_ff @(posedge mutant_clk) begin\n    for (int i = 0; i < 8; i++) begin\n      if (window_start_q) begin\n        mutant_bits[i] <= 1'b0;\n      end else if (check_layer[2:0] == 3'(i)) begin\n        mutant_bits[i] <= check_unsat;\n      end\n    end\n  end\n\n  logic [5:0] chk_layer_q;\n"
  "  assign chk_unsat = unsat[chk_layer_q];\n"
  "  assign chk_unsat = unsat[chk_layer_q];\n  assign chk_unsat_mutant = (chk_layer_q[5:3] == 3'd1) ? mutant_bits[chk_layer_q[2:0]] : unsat[chk_layer_q];\n"
}

# Control: without repair's check range the flag of the layer after the last one is used too, and there
# the mutant's flag differs
set unmasked {
  "  assign scan_range = scan_word < last_check[8:2] || (scan_word == last_check[8:2] && last_check[1:0] != 2'd0);\n  assign row_range  = check <= last_check;\n"
  "  assign scan_range = 1'b1;\n  assign row_range  = 1'b1;\n"
}

file mkdir $work/lane_beside $work/unmasked
edit_copy rtl/bpd_lane.sv $mutant_beside $work/lane_beside/bpd_lane.sv
edit_copy tests/mutants/flag_reads.sv $unmasked $work/unmasked/flag_reads.sv

induct "bpd_lane.sv:192, flags of lane 1 as repair uses them, in colusa_bpd" $work/lane_beside/bpd_lane.sv \
  tests/mutants/flag_reads.sv equivalent

induct "control, the same without repair's check range" $work/lane_beside/bpd_lane.sv \
  $work/unmasked/flag_reads.sv different

file delete -force $work
if {$failures > 0} {
  puts "PROOFS FAILED: $failures"
  exit 1
}
puts "PROOFS PASSED"
