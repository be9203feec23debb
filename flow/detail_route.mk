# Colusa-BPD detailed routing settings

# Detailed routing
# The first whole pass stops the router after iterations 0 and 1 (the end iteration counts from 0).
# They took 39 and 59 minutes on 12 threads and left 6,932 markers, which stand as router violations
# in the run record (runs/first_signoff.rst).
export OR_SEED = 7
export DETAILED_ROUTE_END_ITERATION = 1
export DETAILED_ROUTE_ARGS = -or_seed $(OR_SEED) -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1
# Antenna repair after detailed routing reruns the whole router for each round; it waits until the
# router converges. Repair after global routing still runs, and the antenna check reports the rest.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
