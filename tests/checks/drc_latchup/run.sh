#!/bin/bash
# drc_latchup must pass a device with a substrate contact 10 um away, and fail one whose contact is 40 um
# away or missing: run.sh
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

python=${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}
deck=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/drc/asap7.lydrc
"$python" tests/checks/drc_latchup/make_cases.py "$deck" "$work/cases"

latchup() {
  "$python" scripts/drc_latchup.py --threads 1 --deck "$deck" "$@"
}

expect pass drc_latchup_good latchup --gds "$work/cases/good.gds" --work "$work/good"
expect fail drc_latchup_far latchup --gds "$work/cases/far.gds" --work "$work/far"
expect fail drc_latchup_bare latchup --gds "$work/cases/bare.gds" --work "$work/bare"
finish
