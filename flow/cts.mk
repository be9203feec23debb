# Colusa-BPD clock tree settings

# Tree
# LVT BUFx12 buffers on the trunk and leaves. The tree builder's own rule on root nets is left off, because the
# hook gives every clock net double spacing from M4 up once repair is done.
# Clusters of up to 30 sinks within 80 um, and no dummy loads: release 1.0's tree of 20 sinks within 50 um
# had 1,927 buffers and 934 dummy loads. The tree's buffers then fall to about 1,500, the worst clock slew at
# the typical corner rises from 38 to 43 ps, and hold repair takes 2,312 buffers against 2,527, since fewer scan
# links cross leaves (runs/power_recovery.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L -apply_ndr none \
  -dont_use_dummy_load -sink_clustering_size 30 -sink_clustering_max_diameter 80
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl

# Repair after the tree
# The stock repair inside the clock tree step would time ports against ideal budgets. The hook sources the
# constraints again with the tree marked built and repairs at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# With 20 ps, three quarters of the 13,275 scan links took a hold buffer and repair stopped at its buffer
# limit (runs/first_full_pass.rst); 10 ps needed 742 buffers and delay cells.
export HOLD_SLACK_MARGIN = 10
# Setup repair after the tree and after global routing aims 30 ps above zero. With the memory clock gates the
# tree left 12 ps on the counter regfile's read into the peeling count and on the check-list RAM's select.
export SETUP_SLACK_MARGIN = 30
