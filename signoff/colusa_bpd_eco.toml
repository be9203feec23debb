# Change-order revision (CTRL[4], PEEL_FORCE) as a metal-only revision: the base revision's routed database
# with its spare cells wired by eco/metal_change.tcl. It runs from the root of the patched tree that 'make
# eco-tree' writes in build/eco/tree, whose design.json, RTL and bench are the revision's; that tree's build/
# is a link to the project's build folder, so the paths below name the same files from either root.
include = ["signoff/colusa_bpd.limits.toml", "signoff/colusa_bpd_shared.toml"]
design = "design.json"

[files]
synth = "build/eco/flow/results/asap7/colusa_bpd/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/colusa_bpd/eco/6_final.odb"
gds = "build/flow/results/asap7/colusa_bpd/eco/6_final.gds"

# The base revision's final database is the start of the revision, which changes only metal: every cell of
# the base, fill, taps and spares included, keeps its name, master, place and orientation.
[frozen]
start = "build/flow/results/asap7/colusa_bpd/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# The PEEL_FORCE bit of CTRL, from the ring domain into the core through bpd_sync_load, whose second stage
# takes the first only at a window start (specification, change order; review row R5)
[[crossing]]
scheme = "synchroniser"
from = ["spare_ring_0_sync.stage[0]"]
to = ["spare_ctrl_0_sync.stage[0]"]
gated_by = ["u_ingest.window_start*"]
reason = "PEEL_FORCE bit of CTRL, held in the ring-side spare flop spare_ring_0_sync.stage[0]; the spare pair spare_ctrl_0_sync is its synchronizer, whose second stage loads only at a window start, so the core sees a new value from the next window on"
