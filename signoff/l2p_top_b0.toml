include = ["signoff/l2p_top.limits.toml", "signoff/l2p_top.coverage.toml"]
design = "designs/l2p_top_b0.json"

# B0 ECO result, on the A0 layout
[files]
synth = "build/l2p_top_b0/1_synth.v"
odb = "build/l2p_top_b0/6_final.odb"
gds = "build/l2p_top_b0/6_final.gds"

[frozen]
start = "build/l2p_top/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree"]
except = ["u_request_xbar.host_wait*"]
reason = "u_request_xbar.host_wait: the host port's 4-bit wait count of ECO 2, four new flops that join an existing leaf of the clock tree as new sinks"

# An ECO adds or moves at most 300 cells
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "l2p_bank"
lef = "build/l2p_bank/views/l2p_bank.lef"
gds = "build/l2p_bank/6_final.gds"
lib = { slow = "build/l2p_bank/views/l2p_bank_slow.lib", typical = "build/l2p_bank/views/l2p_bank_typical.lib", fast = "build/l2p_bank/views/l2p_bank_fast.lib" }

[[macro]]
name = "l2p_update"
lef = "build/l2p_update_b0/views/l2p_update.lef"
gds = "build/l2p_update_b0/6_final.gds"
# The B0 partition's own run, which the check of levels reads in place of A0's
report = "build/signoff/l2p_update_b0/report.json"
lib = { slow = "build/l2p_update_b0/views/l2p_update_slow.lib", typical = "build/l2p_update_b0/views/l2p_update_typical.lib", fast = "build/l2p_update_b0/views/l2p_update_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/l2p_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2p_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["host_*", "gc_*", "upd_*", "scan_in*", "scan_out*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[allow]]
what = "unread_input"
names = ["fill_tlast"]
reason = "the fill engine counts the eight beats of a slot itself; the interface specification keeps tlast on the eighth beat for the map cache manager's stream, and the top does not check it"

# CROSSINGS
# The ring node runs on ring_clk and talks to the core through a request and acknowledge toggle pair (Map engine
# interface, Register ring). Each reset pin is released through its own synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cdc.req_toggle", "u_ring.u_cdc.ack_toggle"]
reason = "request toggle into the core clock and acknowledge toggle into the ring clock, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_address", "u_ring.req_write", "u_ring.req_data"]
reason = "the ring frame holds the request from its toggle until the acknowledge; the core reads it only on core_strobe, which follows from the request toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_data"]
reason = "the core writes the read data on the strobe before it toggles the acknowledge and holds it until the next request; the ring frame takes it only on the acknowledge from its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.ring_reset_n", "u_ring.u_ring_rst.stage1", "u_ring.u_cdc.ring_cross_rst_n", "u_ring.u_cdc.u_ring_cross_rst.stage1", "u_ring.u_cdc.core_cross_rst_n", "u_ring.u_cdc.u_core_cross_rst.stage1"]
reason = "ring reset pin, asserted asynchronously. u_ring.u_ring_rst releases the ring node on ring_clk, and u_ring.u_cdc.u_ring_cross_rst releases the ring side's crossing flops on ring_clk. u_ring.u_cdc.u_core_cross_rst clears the core side's crossing flops asynchronously to clk and releases them on clk; the core strobe is a flop cleared by the same reset, so clears that reach those flops at different times give no strobe (event-driven ring crossing bench)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_rst_n", "u_core_reset.stage1", "u_ring.u_cdc.core_cross_rst_n", "u_ring.u_cdc.ring_cross_rst_n", "u_ring.u_cdc.u_core_cross_rst.stage1", "u_ring.u_cdc.u_ring_cross_rst.stage1"]
reason = "core reset pin into the core reset synchronizer and the crossing's two reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the raw reset pin also forces the host, garbage collection, update and fill ports' ready outputs low (Map engine interface, Resets). It reaches the accept logic's registers only through ready, together with ready_q: on release ready_q is still held low by core_rst_n for two clocks, so the rising pin changes nothing; on assertion core_rst_n falls with it, and every register it reaches takes its synchronous reset on the next two clock edges"
