#!/bin/bash
# power_breakdown must fail on a power folder whose instances.tsv lost a column or an instance, or whose report
# lacks a figure, and pass on the run itself: run.sh FINAL.odb POWER_FOLDER REPORT.json LIMITS.toml
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

odb=$1 power=$2 report=$3 limits=$4
breakdown() {
  or_python scripts/power_breakdown.py -- --odb "$odb" --power "$1" --report "$2" --limits "$limits"
}

mkdir -p "$work/short_column" "$work/lost_instance"
cp "$power/clocks.log" "$work/short_column/"
cp "$power/clocks.log" "$work/lost_instance/"
awk -F '\t' 'BEGIN { OFS = "\t" } NR == 2 { NF = 5 } { print }' "$power/instances.tsv" > "$work/short_column/instances.tsv"
awk 'NR != 2' "$power/instances.tsv" > "$work/lost_instance/instances.tsv"
python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r['figures'].pop('clock_power_mw'); json.dump(r, open(sys.argv[2], 'w'))" \
  "$report" "$work/no_figure.json"

expect fail power_breakdown_short_column breakdown "$work/short_column" "$report"
expect fail power_breakdown_lost_instance breakdown "$work/lost_instance" "$report"
expect fail power_breakdown_no_figure breakdown "$power" "$work/no_figure.json"
expect pass power_breakdown_good breakdown "$power" "$report"
finish
