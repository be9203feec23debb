# Colusa-BPD routing and finishing settings

# Routing layers
# M8 and M9 belong to the controller's power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Global routing resources
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl

# Detailed routing has a file of its own, so that its settings rerun only the router.
include $(FLOW_SCRIPTS)/detail_route.mk
