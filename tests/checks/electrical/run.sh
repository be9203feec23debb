#!/bin/bash
# flow/electrical_check.tcl: the electrical stage's database must pass, and fail once the driver of the net
# with the highest share of its slew limit is the weakest buffer of its flavour (wires unchanged):
# run.sh ODB SDC, both named in the base's results folder
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

root=$(cd "$(dirname "$0")/../../.." && pwd)
check() {
  make -C "$root" --no-print-directory electrical-check ELECTRICAL_CHECK_ODB="$1" ELECTRICAL_CHECK_SDC="$2" \
    ELECTRICAL_CHECK_SPEF="$work/$3.spef" PROBE_WEAKEN="$4" || return 1
}

expect pass electrical_as_built check "$1" "$2" as_built 0
expect fail electrical_weak_driver check "$1" "$2" weak_driver 1
finish
