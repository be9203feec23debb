#!/bin/bash
# eco_count --metal must fail on a copy of the base with 401 cells moved and pass on the change order's metal-only
# database:
# run.sh BASE.odb ECO.odb
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

or_python tests/checks/eco_count/make_bad.py -- "$1" "$work/bad.odb" > "$work/make_bad.log" 2>&1
expect fail eco_count_bad or_python eco/count_changes.py -- --base "$1" --eco "$work/bad.odb" --metal
expect pass eco_count_good or_python eco/count_changes.py -- --base "$1" --eco "$2" --metal
finish
