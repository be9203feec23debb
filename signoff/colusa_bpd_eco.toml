# Change-order revision (CTRL[4], PEEL_FORCE): the base revision's routed database with the ECO of
# eco/apply_change.tcl. It runs from the root of the patched tree that 'make eco-tree' writes in
# build/eco/tree, whose design.json, RTL and bench are the revision's; that tree's build/ is a link to the
# project's build folder, so the paths below name the same files from either root.
include = ["signoff/colusa_bpd.limits.toml", "signoff/colusa_bpd_shared.toml"]
design = "design.json"

[files]
synth = "build/eco/flow/results/asap7/colusa_bpd/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/colusa_bpd/eco/6_final.odb"
gds = "build/flow/results/asap7/colusa_bpd/eco/6_final.gds"

# The base revision's final database is the start of the ECO: its macros, pins, outline, clock tree and the
# places of its cells stay. The new registers join existing leaf nets of the tree, and the gates that the
# patch no longer needs are removed; both are named under except.
[frozen]
start = "build/flow/results/asap7/colusa_bpd/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The removed cells carry the base netlist's generated names, which change with each base build: eco/logic_patch.py
# lists them in the flow's eco_edits.tcl, and the check's 'listed' item fails on a name here that matches no change.
except = ["u_peel_force_sync.stage*", "u_ring.ctrl_peel_force*", "_062558_", "_062559_", "_062560_", "_062561_",
  "_062562_", "place5301"]
reason = "the three registers that the change order adds join existing clock leaves; the five gates and the one placement buffer that it no longer needs are removed (eco/apply_change.tcl, doc/eco.rst)"

# The PEEL_FORCE bit of CTRL, from the ring domain into the core through bpd_sync_load, whose second stage
# takes the first only at a window start (specification, change order; review row R5)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ctrl_peel_force*"]
gated_by = ["u_ingest.window_start*"]
reason = "PEEL_FORCE bit of CTRL; the second stage of its synchronizer loads only at a window start, so the core sees a new value from the next window on"
