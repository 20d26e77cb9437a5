# lre block, merged constraints for synthesis, placement, clock trees and repair.
# test_mode, scan_en and the OCC enables are left free, so every register
# sees its functional clock and scan_clk, and the flow times all three modes
# at once. Sign-off uses the mode files instead. The flow times the 1.2 GHz
# grade only, because it is the harder one and hold does not follow the
# period.

set sdc_dir [file dirname [info script]]
source $sdc_dir/grade_1200.sdc
source $sdc_dir/clocks.sdc
source $sdc_dir/scan_clock.sdc
source $sdc_dir/clock_cells.sdc

# Each OCC output and the test clock mux carry either the functional clock
# or scan_clk, never both at once, so the pairs are physically exclusive.
# This keeps the timer from pairing a scan_clk edge with a functional edge
# on the same register, while both trees are still built and timed.
set_clock_groups -physically_exclusive -group [get_clocks clk_core] -group [get_clocks scan_clk]
# Same at the net OCC
set_clock_groups -physically_exclusive -group [get_clocks clk_net] -group [get_clocks scan_clk]
# Same at the test clock mux of the cfg domain
set_clock_groups -physically_exclusive -group [get_clocks clk_cfg] -group [get_clocks scan_clk]

# Test clock mux
# The mux selects on test_mode, which the flow leaves free. Every mode holds
# test_mode constant, so the clock gating checks that the timer infers on
# the select pin exist in no mode, and repair must not chase them.
set_disable_inferred_clock_gating [clock_cell u_cfg_clock_mux/u_mux]

# Functional budgets, the worst driver and load of any mode
# West, east and south as in func and capture. Data inputs take the BUFx2
# driver of shift mode, and outputs the larger of the two loads.
source $sdc_dir/interfaces.sdc
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 $west_outputs

# West interface
# At 1.2 GHz the flow times the west ports against their 360 ps budget, as
# sign-off does. The setup that release 1.1 kept in hand there (80 ps in,
# 60 ps out) is a miss at 833.333 ps that repair cannot close, and would
# hold repair on those ports ahead of the core paths. A few ps are kept in
# hand only in the post-route ECO.

# North: register ring, clk_cfg
set north_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set north_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay -clock clk_cfg -max 4000 $north_inputs
set_input_delay -clock clk_cfg -min 0 $north_inputs
set_output_delay -clock clk_cfg -max 4000 $north_outputs
set_output_delay -clock clk_cfg -min 0 $north_outputs
set_load 5 $north_outputs

# North ports in capture
# With test_mode high the test clock mux gives the cfg domain scan_clk, so in
# capture the ring ports count 4 ns from scan_clk. These delays are added to
# the functional ones, so that repair also sees the capture side of the ring.
# The west and east ports get no scan_clk delays here: in shift every scan
# flop takes SI, so their paths end at D pins that capture nothing, and the
# shift mode does not time them.
set_input_delay -clock scan_clk -max 4000 -add_delay $north_inputs
set_input_delay -clock scan_clk -min 0 -add_delay $north_inputs
set_output_delay -clock scan_clk -max 4000 -add_delay $north_outputs
set_output_delay -clock scan_clk -min 0 -add_delay $north_outputs

# Asynchronous south inputs
# The clock groups hide the paths from the south ports, which count from
# scan_clk, to the functional clocks. The minimum delays below bring back
# their hold side, which sign-off checks, for repair.
set core_async_inputs [get_ports {test_mode scan_en occ_capture occ_core_en rst_core_n}]
set net_async_inputs [get_ports {test_mode scan_en occ_capture occ_net_en rst_net_n}]
set_input_delay -clock clk_core -min 0 -add_delay $core_async_inputs
set_input_delay -clock clk_net -min 0 -add_delay $net_async_inputs
set_input_delay -clock clk_cfg -min 0 -add_delay [get_ports rst_cfg_n]

# The resets and occ_capture also get the setup side that the func mode
# gives them, against the clock of the synchronizer that takes each one.
# The tester's 4 ns count as input delay, and the bounds below allow one
# period of that clock on top.
set_input_delay -clock clk_core -max 4000 -add_delay [get_ports {occ_capture rst_core_n}]
set_input_delay -clock clk_net -max 4000 -add_delay [get_ports {occ_capture rst_net_n}]
set_input_delay -clock clk_cfg -max 4000 -add_delay [get_ports rst_cfg_n]

# Core reset into its synchronizer
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports rst_core_n]
# Net reset into its synchronizer
set_max_delay 5280 -ignore_clock_latency -from [get_ports rst_net_n]
# Cfg reset into its synchronizer
set_max_delay 14000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# Capture request into the core OCC synchronizer
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports occ_capture] -to [get_clocks clk_core]
# Capture request into the net OCC synchronizer
set_max_delay 5280 -ignore_clock_latency -from [get_ports occ_capture] -to [get_clocks clk_net]

# Scan chain ends
# In func the chains carry nothing, and the mode holds each end to the
# tester's 4 ns plus the core period. The flow times the same paths on
# scan_clk alone, which left hold repair for shift free to pad a chain head
# past that bound, so the flow takes the func bound as well.
# Chain heads
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports scan_in*]
# Chain tails
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -to [get_ports scan_out*]

source $sdc_dir/crossings.sdc
source $sdc_dir/derates.sdc
