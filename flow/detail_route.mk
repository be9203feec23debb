# Colusa-BPD detailed routing settings

# Detailed routing
# The router runs until no marker is left, or to its stock limit of 64 iterations (numbered 0 to 63). In
# the first whole pass it was stopped after iterations 0 and 1, which took 39 and 59 minutes on 12 threads
# and took the markers from 40,393 to 6,932 (runs/first_signoff.rst). The seed is fixed, and the thread
# count (ROUTE_CORES in the Makefile) is part of the stage's key, so a run repeats exactly.
export OR_SEED = 7
export DETAILED_ROUTE_ARGS = -or_seed $(OR_SEED) -verbose 1

# Antenna repair after detailed routing reruns the whole router for each round. The kit has no antenna
# rules, so the repair after global routing is the only one, and the antenna check reports the rest.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
