# Colusa-BPD placement settings

# Placement
# At 0.58 the placer packed the logic into the middle of the die and left M2 too crowded for the detailed
# router (runs/first_route.rst). Near the utilization it spreads over the core, and one site of padding
# beside every cell in detailed placement leaves room for pin access.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Repair of slew and capacitance after placement and after global routing aims 20% under the Liberty
# limits, since the estimates there ran short of extraction: a scan input reached 0.368 ns against the
# 0.32 ns limit in the first whole sign-off run (runs/first_signoff.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Spare cells go in once global placement has put the logic, and the scan chains are stitched then,
# when every flop has a location. The placement without pins is skipped here, because the pins are placed
# with the floorplan. Spares keep two sites of padding in every detailed placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_padding.tcl

# improve_placement is left out. On this floorplan it reports some 600 cells off the site grid in the
# lane 0 region right after taking over a legal detailed placement, then stops with "bad optional
# access". detailed_placement alone leaves check_placement clean.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_placement.tcl
