# Colusa-BPD detailed routing settings

# Detailed routing
# The router runs until it has no marker left, or to its own limit of 64 iterations. Full pass 5 stopped it
# after iterations 0 and 1, with 2,728 markers left (runs/second_signoff.rst); the clock nets' double spacing
# now stays off M2 and M3 from the tree on (flow/cts_post.tcl), so global routing plans with the rule that
# the router meets. The seed is fixed, and the thread count (ROUTE_CORES in the Makefile) is part of the
# stage's key, so a run repeats exactly. The router writes its markers every fifth iteration.
export OR_SEED = 7
export DETAILED_ROUTE_ARGS = -or_seed $(OR_SEED) -drc_report_iter_step 5 -verbose 1

# Antenna repair after detailed routing reruns the whole router for each round. The kit has no antenna
# rules, so the repair after global routing is the only one, and the antenna check reports the rest.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
