# Colusa-BPD routing and finishing settings

# Routing layers
# M8 and M9 belong to the controller's power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Detailed routing
# The first whole pass stops the router after six iterations, since each early iteration takes about
# half an hour on this design (runs/first_route.rst); what is left stands as router violations in the
# run record. A router report is written after every iteration, so that each class can be followed.
export OR_SEED = 7
export DETAILED_ROUTE_END_ITERATION = 6
export DETAILED_ROUTE_ARGS = -or_seed $(OR_SEED) -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 1
# Antenna repair after detailed routing reruns the whole router for each round; it waits until the
# router converges. Repair after global routing still runs, and the antenna check reports the rest.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Global routing resources
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
