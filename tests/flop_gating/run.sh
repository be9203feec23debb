#!/bin/sh
# Equivalence of the gated registers with the base revision, wrong enables included
set -e
cd "$(dirname "$0")/../.."
BASE=${BASE:-9a7eff5}
export BASE
log=$(mktemp /tmp/colusa_bpd_gating.XXXXXX.log)
status=0
yosys -q -c tests/flop_gating/prove.tcl > "$log" 2>&1 || status=$?
grep -E '^(RESULT|PASS|FAIL)' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$log"; then
  echo "flop gating proofs failed, log in $log"
  exit 1
fi
rm -f "$log"
