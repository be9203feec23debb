# Fallback of the change-order revision, an all-layer ECO: the metal-only edit of eco/metal_change.tcl with new
# cells in the spares' places (ECO_NEW_CELLS = 1, make eco-all). It runs from the root of the patched tree, like
# signoff/colusa_bpd_eco.toml, and is built only if the metal-only revision misses a target.
include = ["signoff/colusa_bpd.limits.toml", "signoff/colusa_bpd_shared.toml"]
design = "design.json"

[files]
synth = "build/eco/flow/results/asap7/colusa_bpd/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/colusa_bpd/eco_all/6_final.odb"
gds = "build/flow/results/asap7/colusa_bpd/eco_all/6_final.gds"

# The edit's own list of new cells gives the exceptions: its three new flops join the clock leaves of the
# spare pairs in whose places they stand. The new gates are not part of the tree and move no cell of the base.
[frozen]
start = "build/flow/results/asap7/colusa_bpd/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["eco_ring_0_sync*", "eco_ctrl_0_sync*"]
reason = "the change order's three new flops (the ring-side bit and the two synchronizer stages) join the leaf nets and chains of the spare pairs spare_ring_0_sync and spare_ctrl_0_sync, in whose places they stand (eco/metal_change.tcl with ECO_NEW_CELLS = 1)"

# The PEEL_FORCE bit of CTRL, from the ring domain into the core through a synchronizer whose second stage
# takes the first only at a window start (specification, change order; review row R5)
[[crossing]]
scheme = "synchroniser"
from = ["eco_ring_0_sync.stage[0]"]
to = ["eco_ctrl_0_sync.stage[0]"]
gated_by = ["u_ingest.window_start*"]
reason = "PEEL_FORCE bit of CTRL, held in the new flop eco_ring_0_sync.stage[0]; eco_ctrl_0_sync is its synchronizer, whose second stage loads only at a window start, so the core sees a new value from the next window on"
