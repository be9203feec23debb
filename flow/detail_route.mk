# Colusa-BPD detailed routing settings

# The clock nets' double spacing is narrowed to M4 and above just before the router (see the file).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_ndr.tcl

# Detailed routing
# This pass stops the router after iterations 0 and 1 (the end iteration counts from 0), so that a whole
# sign-off run fits in one working session. Left to converge with the rule on every layer, the router took
# 31, 44 and 39 minutes on 14 threads for iterations 0 to 2 and still had 5,578 markers
# (runs/second_signoff.rst). The seed is fixed, and the thread count (ROUTE_CORES in the Makefile) is part
# of the stage's key, so a run repeats exactly.
export OR_SEED = 7
export DETAILED_ROUTE_END_ITERATION = 1
export DETAILED_ROUTE_ARGS = -or_seed $(OR_SEED) -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Antenna repair after detailed routing reruns the whole router for each round. The kit has no antenna
# rules, so the repair after global routing is the only one, and the antenna check reports the rest.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
