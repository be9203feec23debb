#!/bin/bash
# flow/electrical_check.tcl: the electrical stage's database must pass, and the hold stage's, from before the
# stage split any load, must fail: run.sh, on the base's results folder. On release 1.4's build the hold
# stage's database holds the net that failed sign-off's electrical check in release 1.3 (net7153, 0.3225 ns
# of slew at FF), so it is the bad input; a build whose electrical stage split nothing has none.
# The check's PROBE_WEAKEN path, which makes a buffer that drives the worst pin weaker, is not used here: on
# release 1.4's layout the worst pin's driver is no buffer, and the probe stops there (FLW-1104).
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

root=$(cd "$(dirname "$0")/../../.." && pwd)
check() {
  make -C "$root" --no-print-directory electrical-check ELECTRICAL_CHECK_ODB="$1" ELECTRICAL_CHECK_SDC="$2" \
    ELECTRICAL_CHECK_SPEF="$work/$3.spef" || return 1
}

expect pass electrical_as_built check 5_5_electrical.odb 5_5_electrical.sdc as_built
expect fail electrical_before_split check 5_4_hold.odb 5_4_hold.sdc before_split
finish
