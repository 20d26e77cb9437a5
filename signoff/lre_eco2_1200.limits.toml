# Tabouret-LRE, one engine, release 1.4.1 (ECO 2, a metal-only change on release 1.4) at the 1.2 GHz core speed grade: the specification's limits, the same as the released block's
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# Clocks
# The core clock runs at the speed grade's 1.2 GHz; the others are those of
# the base grade. Every clock is defined in every mode. The functional
# clocks keep running in shift, for the OCC synchronizers.
[[timing.clock]]
name = "clk_core"
modes = ["func", "shift", "capture"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_net"
modes = ["func", "shift", "capture"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.250]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.250]

# Clock ports
[[timing.port]]
name = ["clk_core", "clk_net", "clk_cfg", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

# West edge: host write-observe in, commit channel out
[[timing.port]]
name = ["sn_*", "cm_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# East edge: MAC TX and RX
[[timing.port]]
name = ["tx_*", "rx_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# North edge: register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# South edge: scan, OCC controls and resets
[[timing.port]]
name = ["scan_*", "occ_*", "test_mode", "rst_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every other port during shift, at the tester's rate
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput, from the testbench's sustained workload
[[goal]]
figure = "bench_tx_lines_per_10_cycles"
min = 4.0

[[goal]]
figure = "bench_capture_lines_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 1.5:1 at 53% starting utilization, 222.75 x 148.50 um
[[goal]]
figure = "die_area_um2"
min = 33078.0
max = 33079.0
