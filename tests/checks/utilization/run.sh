#!/bin/bash
# The utilization check must fail on a core cut to its southern 80% and pass on one sized for exactly 50%:
# run.sh GOOD.odb SYNTH.odb
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

or_python tests/checks/utilization/make_bad.py -- "$1" "$work/bad.odb" > "$work/make_bad.log" 2>&1
or_python tests/checks/utilization/make_good.py -- "$1" "$2" "$work/good.odb" > "$work/make_good.log" 2>&1
expect fail utilization_bad or_python scripts/check_floorplan.py -- --odb "$work/bad.odb" --synth "$2" \
  --config flow/config.mk --only utilization
expect pass utilization_good or_python scripts/check_floorplan.py -- --odb "$work/good.odb" --synth "$2" \
  --config flow/config.mk --only utilization
finish
