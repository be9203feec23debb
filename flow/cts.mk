# Colusa-BPD clock tree settings

# Tree
# LVT BUFx12 buffers on the trunk and leaves. The tree builder's own rule on root nets is left off, because the
# hook gives every clock net double spacing from M4 up once repair is done.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L -apply_ndr none
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl

# Repair after the tree
# The stock repair inside the clock tree step would time ports against ideal budgets. The hook sources the
# constraints again with the tree marked built and repairs at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# With 20 ps, three quarters of the 13,275 scan links took a hold buffer and repair stopped at its buffer
# limit (runs/first_full_pass.rst); 10 ps needed 742 buffers and delay cells.
export HOLD_SLACK_MARGIN = 10
