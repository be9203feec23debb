# Colusa-BPD clock tree settings

# Tree
# LVT BUFx12 buffers on the trunk and leaves. The tree builder's own rule on root nets is left off, because the
# hook gives every clock net double spacing from M4 up once repair is done.
# Clusters of up to 20 sinks within 50 um, as in release 1.0, and no dummy loads, which release 1.0's tree
# carried (934) only to even out its leaves' loads. Run G's clusters of up to 30 sinks within 80 um took the
# tree from 1,927 to 1,526 buffers, but one leaf net of 30 sinks spanning 38 by 25 um was routed with 2.6 kohm
# to its far sinks and gave them 85.6 ps of slew at the typical corner, over the 60 ps limit, where the
# placement estimate (clock wires on M5) had said 48 ps; the estimate after global routing showed it
# (runs/power_recovery.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L -apply_ndr none \
  -dont_use_dummy_load -sink_clustering_size 20 -sink_clustering_max_diameter 50
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
# A sink more than this many um from its leaf buffer moves to a nearer leaf of the same depth, or gets a new
# leaf buffer beside it (flow/clock_leaves.tcl): half the cluster diameter above. A leaf takes a moved sink only
# while it has fewer sinks than the given number, two above the cluster size.
export CLOCK_LEAF_REACH = 25
export CLOCK_LEAF_MAX_SINKS = 22

# Repair after the tree
# The stock repair inside the clock tree step would time ports against ideal budgets. The hook sources the
# constraints again with the tree marked built and repairs at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# With 20 ps, three quarters of the 13,275 scan links took a hold buffer and repair stopped at its buffer
# limit (runs/first_full_pass.rst); 10 ps needed 742 buffers and delay cells.
export HOLD_SLACK_MARGIN = 10
# Added to the hold margin at memory input pins after the tree (flow/cts_post.tcl), in ps: run G's memory inputs
# read up to 19 ps less hold once routed and extracted than global routing's estimate.
export MEMORY_HOLD_MARGIN = 20
# Setup repair after the tree and after global routing aims 30 ps above zero. With the memory clock gates the
# tree left 12 ps on the counter regfile's read into the peeling count and on the check-list RAM's select.
export SETUP_SLACK_MARGIN = 30
