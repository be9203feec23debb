#!/bin/bash
# drc_summary must fail on a router report with an unparsed line: run.sh ROUTED.odb DRC.rpt
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

cp "$2" "$work/garbled.rpt"
echo "violation tpye: Short" >> "$work/garbled.rpt"

expect fail drc_summary_garbled or_python scripts/drc_summary.py -- --odb "$1" --drc "$work/garbled.rpt"
expect pass drc_summary_good or_python scripts/drc_summary.py -- --odb "$1" --drc "$2"
finish
