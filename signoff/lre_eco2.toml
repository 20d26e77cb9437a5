# Sign-off configuration of release 1.4.1 at 1.125 GHz: ECO 2 in metal only on
# the routed block of release 1.4, which make rebuilds from its own scripts
# before the ECO stage runs
include = "signoff/lre_eco2.limits.toml"
design = "eco/lre_eco2.json"

[files]
synth = "build/eco2/flow/1_synth/lre.v"
def = "build/eco2/flow/13_eco2.def"
gds = "build/eco2/flow/13_eco2.gds"

# The NIC top's drop to the block's pins adds to the block's own, so the block keeps to half of the required 3%
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Power of the sustained workload, release 1.4's bound (specification, Clock gating)
[[goal]]
figure = "power_mw"
max = 63.0

# Metal only: the ECO reconnects spare cells and may add, remove, resize or
# move none. About 30 spares and their tie nets, the nets that they tap and
# cut, one clock leaf and the version tie nets are routed again, about 70
# nets, and the bound leaves the router room to move neighbours.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# Release 1.4's routed block keeps its cells, fill included, its pins and its
# outline. No metal layer is kept: every pin that the change connects gains
# a V1 via and its M1 pad. The clock tree, logic and netlist change, since
# the flop is a new sink and the spares become logic.
[frozen]
start = "build/flow/12_eco.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.4.1 is a metal-only change on release 1.4's routed block, so the top reuses its base layers, pins and outline"

[[mode]]
name = "func"
sdc = ["constraints/lre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lre_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lre_capture.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after the first global placement"

# Asynchronous inputs and static test controls
[[crossing]]
scheme = "synchroniser"
from = ["occ_capture"]
reason = "the tester's capture request, taken by a two-flop synchronizer in each OCC"

[[crossing]]
scheme = "static"
from = ["occ_core_en", "occ_net_en", "test_mode"]
reason = "test controls that the tester sets before a pattern and holds through it"

# Reset inputs, each into its own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.sync_q"]
reason = "the core reset asserts at once and leaves through the two-flop reset synchronizer of clk_core; the port copy beside the west pins is cleared by the synchronizer's last stage and takes the next state of the stretched reset, so the raw reset reaches the two synchronizer flops alone"

[[crossing]]
scheme = "reset"
from = ["rst_net_n"]
to = ["u_rst_net.sync_q"]
reason = "the net reset asserts at once and leaves through the two-flop reset synchronizer of clk_net"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg.sync_q"]
reason = "the cfg reset asserts at once and leaves through the two-flop reset synchronizer of clk_cfg"

# Two-flop synchronizers between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_cross.wr_gray", "u_tx_cross.rd_gray", "u_ack_cross.wr_gray", "u_ack_cross.rd_gray"]
reason = "Gray-coded pointers of the TX crossing (12 entries) and the ack crossing (4 entries), one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle_q", "u_bridge.ack_toggle_q"]
reason = "request and acknowledge toggles of the register bridge's four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.sync_q", "u_rst_core.g_stretch.release_q", "u_rst_net.sync_q", "u_rst_cfg.sync_q", "u_rst_cfg.g_stretch.release_q"]
reason = "each domain's internal reset, taken into the other domains as a peer-in-reset flag"

# Data held across a handshake or written into a crossing's entries
[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr_q", "u_bridge.hold_wdata_q", "u_bridge.hold_write_q"]
to = ["u_bridge.access_addr_q", "u_bridge.access_wdata_q", "u_bridge.access_write_q"]
reason = "the access is held from the request toggle until its acknowledge, and the core side loads it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.result_rdata_q", "u_bridge.result_status_q"]
to = ["u_bridge.rsp_rdata_q", "u_bridge.rsp_status_q"]
reason = "the result is held from the acknowledge toggle until the next request, and the cfg side loads it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_tx_cross.g_entry*"]
to = ["u_packer.*"]
reason = "entries of the TX crossing, written before the Gray write pointer moves and read by the packer only behind the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ack_cross.event_mem"]
to = ["u_retire.*"]
reason = "entries of the ack crossing, written before the Gray write pointer moves and read by retire only behind the synchronized pointer"

# Scan chain tails
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last flop of each chain drives its scan output, which the tester strobes only while shifting, when every chain runs on scan_clk; in func and capture nothing samples it"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "constant_output"
names = ["tx_tkeep[0]", "tx_tkeep[1]", "tx_tkeep[2]", "tx_tkeep[3]"]
reason = "every TX beat carries at least its first four bytes, so the low four tkeep bits are always set (Interface specification, TX packets)"

# Hand-off views of release 1.4.1, committed and rebuilt by make eco2-views
# before each run: release 1.1's LEF, and Liberty of each mode at SS and FF
[[rebuilt]]
committed = "views/lre.lef"
built = "build/views-eco2/lre.lef"

[[rebuilt]]
committed = "views/eco2/lre_ss.lib"
built = "build/views-eco2/lre_ss.lib"

[[rebuilt]]
committed = "views/eco2/lre_ff.lib"
built = "build/views-eco2/lre_ff.lib"

[[rebuilt]]
committed = "views/eco2/lre_shift_ss.lib"
built = "build/views-eco2/lre_shift_ss.lib"

[[rebuilt]]
committed = "views/eco2/lre_shift_ff.lib"
built = "build/views-eco2/lre_shift_ff.lib"

[[rebuilt]]
committed = "views/eco2/lre_capture_ss.lib"
built = "build/views-eco2/lre_capture_ss.lib"

[[rebuilt]]
committed = "views/eco2/lre_capture_ff.lib"
built = "build/views-eco2/lre_capture_ff.lib"
