#!/bin/bash
# The floorplan check must fail on a placed database with planted faults: run.sh PLACED.odb SYNTH.odb
set -euo pipefail

work=$(mktemp -d /tmp/check_floorplan.XXXXXX)
trap 'rm -rf "$work"' EXIT

openroad -python -exit -no_splash tests/check_floorplan/make_bad.py -- "$1" "$work/bad.odb" > "$work/make_bad.log" 2>&1
status=0
openroad -python -exit -no_splash scripts/check_floorplan.py -- --odb "$work/bad.odb" --synth "$2" \
  --config flow/config.mk --pins flow/pin_order.txt > "$work/check.log" 2>&1 || status=$?
# The checker's own count line is left out, so it is not taken for the result of this test
grep -v "passed, .* failed" "$work/check.log"

failures=0
if [ "$status" -eq 0 ]; then
  echo "check_floorplan.py passed a database with planted faults"
  failures=1
fi
for fault in "has ratio" "has pins facing" "the order file has syn_data\[0\]" "clocked by ring_clk, not clk" \
  "clocked by clk, not ring_clk"; do
  if ! grep -q "$fault" "$work/check.log"; then
    echo "check_floorplan.py did not report the planted fault ($fault)"
    failures=1
  fi
done
if [ "$failures" -ne 0 ]; then
  exit 1
fi
echo "check_floorplan.py failed on the planted faults, as it must"
