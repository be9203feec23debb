#!/bin/bash
# flow/memory_inputs.tcl and flow/check_sdc.tcl: memory_input_pins must fail on a database with a memory fewer than 22 and pass on the
# final one; check_no_min_delay must fail on constraints that keep a minimum delay and pass on the hold stage's
# own: run.sh FINAL.odb HOLD_STAGE.sdc
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

odb=$1 sdc=$2
probe() {
  env PROBE_CASE="$1" PROBE_ODB="$odb" PROBE_SDC="${2:-}" \
    openroad -exit -no_splash "$(dirname "$0")/probe.tcl"
}

{ cat "$sdc"; echo 'set_min_delay 20 -to [get_pins {u_peel.u_list.u_macro/wd_in[33]}]'; } > "$work/margin_left.sdc"

expect fail memory_inputs_one_memory_less probe one_memory_less
expect pass memory_inputs_final probe final
expect fail memory_inputs_margin_left probe sdc "$work/margin_left.sdc"
expect pass memory_inputs_hold_stage probe sdc "$sdc"
finish
