#!/bin/bash
# flow/clock_leaves.tcl: the farthest sink from its leaf buffer must be within flow/cts_post.tcl's bound on the
# clock tree stage's database and beyond it once one register is hung on the farthest leaf of its tree;
# mend_far_clock_sinks must then bring it back within reach: run.sh CTS.odb
set -euo pipefail
source "$(dirname "$0")/../lib.sh"

odb=$1
probe() {
  env PROBE_CASE="$1" PROBE_ODB="$odb" openroad -exit -no_splash "$(dirname "$0")/probe.tcl"
}

expect pass clock_leaves_as_built probe as_built
expect fail clock_leaves_one_far probe one_far
expect pass clock_leaves_mended probe mended
finish
