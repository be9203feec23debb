#!/bin/bash
# drc_windows --check must fail on a window with an M4 wire 10 nm from another: run.sh FINAL.gds RUN_FOLDER...
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

python=${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}
gds=$1
shift
window=${DRC_TEST_WINDOW:-9,11}
clip="$work/good/window_${window/,/_}.gds"

# The bad copy holds one window only, so the grid comes from the full GDS.
die=$("$python" -c 'import sys, klayout.db as db; l = db.Layout(); l.read(sys.argv[1]); b = l.top_cell().dbbox(); print(b.right, b.top)' "$gds")

check_window() {
  "$python" scripts/drc_windows.py --die $die --jobs 1 --only "$window" "$@"
}

expect pass drc_windows_good check_window --check "$gds" --work "$work/good" "$@"
if ! "$python" tests/checks/drc_windows/make_bad.py "$clip" "$work/bad.gds" > "$work/make_bad.log" 2>&1; then
  echo "drc_windows_bad: no bad copy of window $window"
  cat "$work/make_bad.log"
  exit 1
fi
expect fail drc_windows_bad check_window --check "$work/bad.gds" --work "$work/bad" "$@"

# The failure must come from the added wire, not from a run that broke.
if ! grep -q "^CHECK FAIL .*M4\.S\.1" "$work/drc_windows_bad.log"; then
  echo "drc_windows_bad: the failure names no M4.S.1 marker"
  failures=1
fi
finish
