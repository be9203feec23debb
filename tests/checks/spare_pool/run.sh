#!/bin/bash
# spare_pool must name each fault in a broken spare pool and pass on the pool as built: run.sh DB.odb CHAINS.tsv
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

cp "$1" "$work/good.odb"
cp "$2" "$work/good.tsv"

# check_case LABEL WANTED ODB CHAINS, where WANTED is pass or the text of the fault line
check_case() {
  local label=$1 wanted=$2 odb=$3 chains=$4 status=0
  local log="$work/$label.log"
  or_python scripts/spare_pool.py -- --odb "$odb" --chains "$chains" --out "$work/$label.tsv" > "$log" 2>&1 || status=$?
  local verdict fault
  verdict=$(grep "^CHECK " "$log" | tail -n 1 || true)
  fault=$(grep -F -- "$wanted" "$log" | grep -v "^CHECK " | head -n 1 || true)
  if [ "$wanted" = pass ] && [ "$status" -eq 0 ] && [[ "$verdict" == "CHECK PASS "* ]]; then
    echo "PASS $label: $verdict"
  elif [ "$wanted" != pass ] && [ "$status" -eq 1 ] && [[ "$verdict" == "CHECK FAIL "* ]] && [ -n "$fault" ]; then
    echo "PASS $label: $fault"
  else
    echo "FAIL $label: wanted '$wanted', got exit $status and '${verdict:-no CHECK line}'"
    tail -n 20 "$log"
    failures=1
  fi
}

# Bad copies
for mode in gated crowded; do
  or_python tests/checks/spare_pool/make_bad.py -- $mode "$work/good.odb" "$work/$mode.odb" \
    > "$work/make_$mode.log" 2>&1
done
for mode in swapped dropped; do
  python3 tests/checks/spare_pool/make_bad.py $mode "$work/good.tsv" "$work/$mode.tsv" > "$work/make_$mode.log"
done

check_case spare_pool_gated "is below clock gate" "$work/gated.odb" "$work/good.tsv"
check_case spare_pool_swapped "pair split, stage[0] at chain" "$work/good.odb" "$work/swapped.tsv"
check_case spare_pool_crowded "padding lost" "$work/crowded.odb" "$work/good.tsv"
check_case spare_pool_dropped "pair split, missing from the chains file" "$work/good.odb" "$work/dropped.tsv"
check_case spare_pool_good pass "$work/good.odb" "$work/good.tsv"
finish
