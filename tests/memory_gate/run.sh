#!/bin/bash
# Memory clock gates against release 1.0 and in the locked testbench
# Usage: tests/memory_gate/run.sh [WORK_FOLDER] [CASE...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mkdir -p "${1:-/tmp/memory_gate}" && cd "${1:-/tmp/memory_gate}" && pwd)
shift $(( $# > 0 ? 1 : 0 ))
release=22da0bbe70336bb9c63c28ac5a7dfe274b018452

# name wrapper macro tops parameters expected bad-edit
# A bad edit is a sed script on the wrapper (wrapper:) or on the clock gate model (gate:).
cases=(
  "sram_64x28 bpd_sram_64x28 fakeram7_64x28 sram_tops ADDR=6,DATA=28 pass -"
  "sram_256x64 bpd_sram_256x64 fakeram_256x64 sram_tops ADDR=8,DATA=64 pass -"
  "sram_2048x39 bpd_sram_2048x39 fakeram7_2048x39 sram_tops ADDR=11,DATA=39 pass -"
  "regfile_64x64 bpd_regfile_64x64 fakeregfile_64x64 regfile_tops ADDR=6 pass -"
  "regfile_128x64 bpd_regfile_128x64 fakeregfile_128x64 regfile_tops ADDR=7 pass -"
  "bad_read_only_gate bpd_sram_64x28 fakeram7_64x28 sram_tops ADDR=6,DATA=28 fail wrapper:/u_clock_gate/,/);/s/(ce),/(ce \& !we),/"
  "bad_write_gate bpd_regfile_64x64 fakeregfile_64x64 regfile_tops ADDR=6 fail wrapper:/u_write_gate/,/);/s/(wen),/(ren),/"
  "bad_gate_without_latch bpd_sram_64x28 fakeram7_64x28 sram_tops ADDR=6,DATA=28 fail gate:s/CLK \& enable_latched/CLK \& (ENA | SE)/"
)

for tool in git yosys verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "MEMORY GATE FAIL: $tool is not on PATH"
    exit 1
  fi
done

failed=0

selected() {
  [ ${#chosen[@]} -eq 0 ] || [[ " ${chosen[*]} " == *" $1 "* ]]
}
chosen=("$@")

# Wrappers against release 1.0
# The gated and the ungated wrapper are flattened with their macro model and the gate model, and every
# register becomes a register on one global time step, so the clock, the enables and scan_en may change in
# any step, also while the clock is high. Wires of one name in both (memory words, read registers, ports)
# must then stay equal; only the macro clock pins are left out, since they are meant to differ.
for entry in "${cases[@]}"; do
  read -r name wrapper macro tops parameters expected edit <<< "$entry"
  if ! selected "$name"; then
    continue
  fi
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"

  # The release wrapper under its own name, the current wrapper and gate, possibly edited
  if ! git -C "$root" show "$release:rtl/$wrapper.sv" > "$folder/release_wrapper.sv"; then
    echo "MEMORY GATE FAIL $name: cannot read rtl/$wrapper.sv of release 1.0"
    failed=1
    continue
  fi
  sed -i "s/^module $wrapper\b/module release_wrapper/" "$folder/release_wrapper.sv"
  cp "$root/rtl/$wrapper.sv" "$folder/change_wrapper.sv"
  cp "$root/rtl/macros/ICGx1_ASAP7_75t_L.v" "$folder/gate_model.v"
  case $edit in
    wrapper:*) sed -i "${edit#wrapper:}" "$folder/change_wrapper.sv" ;;
    gate:*) sed -i "${edit#gate:}" "$folder/gate_model.v" ;;
  esac
  if [ "$edit" != "-" ] && cmp -s "$folder/change_wrapper.sv" "$root/rtl/$wrapper.sv" \
       && cmp -s "$folder/gate_model.v" "$root/rtl/macros/ICGx1_ASAP7_75t_L.v"; then
    echo "MEMORY GATE FAIL $name: the bad edit changed nothing"
    failed=1
    continue
  fi

  printf '%s\n' u_wrapper.u_macro.clk u_wrapper.u_macro.rclk u_wrapper.u_macro.wclk > "$folder/unmatched.txt"
  chparams=""
  for assignment in ${parameters//,/ }; do
    chparams="$chparams -set ${assignment%=*} ${assignment#*=}"
  done
  cp "$root/rtl/macros/$macro.v" "$root/rtl/bpd_clock_gate.sv" "$here/$tops.sv" "$folder/"

  # Word 0 and the read data are proved first, so that a bad gate fails within a minute.
  cat > "$folder/equiv.ys" << YS
read_verilog -sv $macro.v gate_model.v bpd_clock_gate.sv release_wrapper.sv change_wrapper.sv
read_verilog -sv -DRELEASE_WRAPPER=release_wrapper -DCHANGE_WRAPPER=$wrapper $tops.sv
chparam$chparams release_top change_top
hierarchy -check
proc
flatten
opt_clean
memory_map
opt_clean
clk2fflogic -nopeepopt
opt_clean
equiv_make -blacklist unmatched.txt release_top change_top equiv
hierarchy -top equiv
select -assert-min 3 t:\$equiv
equiv_simple -seq 3 w:u_wrapper.u_macro.mem?0? %ci1 w:rdata %ci1 %u t:\$equiv %i
equiv_status -assert w:u_wrapper.u_macro.mem?0? %ci1 w:rdata %ci1 %u t:\$equiv %i
equiv_simple -seq 3
equiv_status -assert
YS

  start=$(date +%s)
  result=ERROR
  (cd "$folder" && yosys -q -l equiv.log equiv.ys > /dev/null 2>&1)
  if grep -q "Equivalence successfully proven" "$folder/equiv.log"; then
    result=PASS
  elif grep -q "ERROR: Found [0-9]* unproven \$equiv cells" "$folder/equiv.log"; then
    result=FAIL
  fi
  seconds=$(( $(date +%s) - start ))
  if [ "$expected" = pass ] && [ "$result" = PASS ]; then
    echo "MEMORY GATE PASS $name: equal to release 1.0 for every input sequence (${seconds} s)"
  elif [ "$expected" = fail ] && [ "$result" = FAIL ]; then
    echo "MEMORY GATE PASS $name: bad gate caught (${seconds} s)"
  else
    echo "MEMORY GATE FAIL $name: expected $expected, prover says ${result:-nothing} (see $folder/equiv.log)"
    failed=1
  fi
done

# Locked testbench with edge counts and changed macro models
# name tree edit runs expected
# The tree is this checkout's RTL or release 1.0's. An edit is "stuck" (message RAM gate held open by
# tying its SE high) or "scramble" (macro models that put new data on the output at every edge that is not
# a read, as the kit's own model does on a deselected edge).
bench_cases=(
  "activity current - workload pass"
  "bad_stuck_on_gate current stuck workload fail"
  "unselected_edges current scramble all pass"
  "bad_release_unselected_edges release scramble all fail"
)
all_runs="workload erasure saturate repair r1 misframe stall ring reset_core reset_ring reset_both collision"

scramble_models() {
  local folder=$1
  for model in fakeram7_64x28 fakeram_256x64 fakeram7_2048x39; do
    python3 - "$folder/rtl/macros/$model.v" << 'PY' || return 1
import sys
path = sys.argv[1]
text = open(path).read()
old = "      rd_out <= mem[addr_in];\n    end\n"
if text.count(old) != 1:
    sys.exit(f"cannot edit {path}")
open(path, "w").write(text.replace(old, old.rstrip("\n") + " else begin\n      rd_out <= {4{$random}};\n    end\n"))
PY
  done
  for model in fakeregfile_64x64 fakeregfile_128x64; do
    python3 - "$folder/rtl/macros/$model.v" << 'PY' || return 1
import sys
path = sys.argv[1]
text = open(path).read()
old = "      rdata_out <= mem[raddr_in];\n    end\n"
if text.count(old) != 1:
    sys.exit(f"cannot edit {path}")
open(path, "w").write(text.replace(old, old.rstrip("\n") + " else begin\n      rdata_out <= {$random, $random};\n    end\n"))
PY
  done
}

for entry in "${bench_cases[@]}"; do
  read -r name tree edit runs expected <<< "$entry"
  if ! selected "$name"; then
    continue
  fi
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder/tree"

  # Sources
  if [ "$tree" = release ]; then
    if ! git -C "$root" archive "$release" design.json rtl tb tests/cases | tar -x -C "$folder/tree"; then
      echo "MEMORY GATE FAIL $name: cannot read release 1.0"
      failed=1
      continue
    fi
  else
    (cd "$root" && tar -c design.json rtl tb tests/cases) | tar -x -C "$folder/tree"
  fi
  case $edit in
    stuck)
      sed -i '/u_clock_gate/,/);/s/(scan_en),/(1'"'"'b1),/' "$folder/tree/rtl/bpd_sram_64x28.sv"
      if cmp -s "$folder/tree/rtl/bpd_sram_64x28.sv" "$root/rtl/bpd_sram_64x28.sv"; then
        echo "MEMORY GATE FAIL $name: the bad edit changed nothing"
        failed=1
        continue
      fi
      ;;
    scramble)
      if ! scramble_models "$folder/tree"; then
        echo "MEMORY GATE FAIL $name: cannot edit the macro models"
        failed=1
        continue
      fi
      ;;
  esac

  # Build
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$folder/tree/design.json")
  if ! (cd "$folder/tree" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
          --top-module memory_gate_activity -Mdir "$folder/obj" tb/colusa_bpd_tb.sv $files \
          rtl/macros/ICGx1_ASAP7_75t_L.v "$here/activity.sv") > "$folder/build.log" 2>&1; then
    echo "MEMORY GATE FAIL $name: the bench does not build (see $folder/build.log)"
    failed=1
    continue
  fi

  # Runs
  [ "$runs" = all ] && runs=$all_runs
  passed=0
  bench_failed=0
  activity_failed=0
  for run in $runs; do
    (cd "$folder/tree" && timeout 1800 "$folder/obj/Vmemory_gate_activity" +test=$run) > "$folder/$run.log" 2>&1
    if grep -q "^BENCH PASS" "$folder/$run.log"; then
      passed=$((passed + 1))
    else
      bench_failed=$((bench_failed + 1))
    fi
    if ! grep -q "^ACTIVITY PASS" "$folder/$run.log"; then
      activity_failed=$((activity_failed + 1))
    fi
  done
  total=$(wc -w <<< "$runs")
  if [ "$edit" = scramble ]; then
    summary="$passed of $total bench runs pass"
    [ $bench_failed -eq 0 ] && outcome=pass || outcome=fail
  else
    summary="$passed of $total bench runs pass, $activity_failed with memory clock edges outside the enabled cycles"
    [ $bench_failed -eq 0 ] && [ $activity_failed -eq 0 ] && outcome=pass || outcome=fail
  fi
  if [ "$outcome" = "$expected" ]; then
    echo "MEMORY GATE PASS $name: $summary, as expected"
  else
    echo "MEMORY GATE FAIL $name: $summary (see $folder)"
    failed=1
  fi
done

exit $failed
