# Settings that both revisions share: modes, port budgets, memories, crossings, inserted scan and the hold
# goal. signoff/colusa_bpd.toml (the base) and signoff/colusa_bpd_eco.toml (the change-order revision)
# include it beside the locked limits, and add their own design files and layout.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/colusa_bpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colusa_bpd_shift.sdc"]

# Functional ports during scan shift
# The tester holds them at the shift clocks' pace, so they get the scan ports' budget on the clock of
# their domain; the specification gives them none in this mode.
[[timing.port]]
name = "syn_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cor_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in the functional mode
# They carry no data there, but the last flop of each chain drives scan_out, so the SDC gives chains 0 to 14
# the north budget on clk and chain 15 the ring budget on ring_clk to keep those paths bounded.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memories, with our own behavioural models
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins; rst_n enters a bpd_sync chain on clk, ring_rst_n one on each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_fifo.write_gray*", "u_ring.u_fifo.read_gray*"]
reason = "Gray-coded pointers of the configuration FIFO; synthesis keeps every register (flow/synth_keep.tcl), so the Gray pointer's top bit is not merged into the equal top bit of the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_config.load_ack*", "u_ctrl.u_config.ack_epoch*"]
reason = "load acknowledgement and its epoch bit, which never change in the same cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.snap_toggle*", "u_ctrl.u_config.readback_toggle*", "u_ring.snap_seen*", "u_ring.readback_seen*"]
reason = "hand-over toggles of the status snapshot and of read-back, and their returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rst_sync.*"]
reason = "ring-side reset, synchronized into clk to clear the core-side configuration"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_fifo.g_entry*"]
reason = "FIFO entries, read by the core only at an index that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.snap_data*", "u_ctrl.u_config.readback_data*"]
reason = "status snapshot and read-back word, held until the ring side has copied them after the toggle"

# Scan comes after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement; scan_en is low in functional mode"

# Hold margin for the controller
# The controller times its four blocks flat, and hold inside a block reads a few picoseconds worse there
# than in the block alone, so every hold path keeps 6 ps at the fast corner (doc/integration.rst).
[[goal]]
figure = "hold_slack_ns"
min = 0.006
