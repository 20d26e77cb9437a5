# lre block, functional mode for sign-off, sourced after a grade's core period

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc
source $sdc_dir/scan_clock.sdc
source $sdc_dir/clock_cells.sdc

# Functional mode: test clocking off
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]

# Clock selection
# The scan-side gates are closed, but the timer passes no constant through a
# gate's enable latch, so scan_clk would still reach every register behind
# the OCCs. Each gate output is tied low, and the gate's clock arc is cut,
# because the clock network that check_setup and all_registers use follows
# arcs and ignores constants.
set core_gate [clock_cell u_occ_core/u_scan_gate/u_icg]
set net_gate [clock_cell u_occ_net/u_scan_gate/u_icg]
# Core OCC: scan_clk gated off
set_case_analysis 0 [get_pins [get_full_name $core_gate]/GCLK]
# Core OCC: scan_clk gated off, for the clock network
set_disable_timing -from CLK -to GCLK $core_gate
# Net OCC: scan_clk gated off
set_case_analysis 0 [get_pins [get_full_name $net_gate]/GCLK]
# Net OCC: scan_clk gated off, for the clock network
set_disable_timing -from CLK -to GCLK $net_gate
# Test clock mux: scan_clk deselected, for the clock network
set_disable_timing -from A1 -to Y [clock_cell u_cfg_clock_mux/u_mux]

source $sdc_dir/interfaces.sdc

# North: register ring, clk_cfg
set north_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set north_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay -clock clk_cfg -max 4000 $north_inputs
set_input_delay -clock clk_cfg -min 0 $north_inputs
set_output_delay -clock clk_cfg -max 4000 $north_outputs
set_output_delay -clock clk_cfg -min 0 $north_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $north_inputs
set_load 5 $north_outputs

source $sdc_dir/crossings.sdc

# Asynchronous south inputs
# Resets and occ_capture are synchronized in their own domain, so only their
# setup side is bounded: the tester's 4 ns plus one period of the receiving
# clock. Their hold checks stay, as for every clocked port.

# Core reset into its synchronizer
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports rst_core_n]
# Net reset into its synchronizer
set_max_delay 5280 -ignore_clock_latency -from [get_ports rst_net_n]
# Cfg reset into its synchronizer, scan_clk and clk_cfg are unrelated
set_max_delay 14000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# Capture request into the core OCC synchronizer
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports occ_capture] -to [get_clocks clk_core]
# Capture request into the net OCC synchronizer
set_max_delay 5280 -ignore_clock_latency -from [get_ports occ_capture] -to [get_clocks clk_net]

# Scan chain ends
# Once stitched, the chains start and end on registers of every domain. With
# scan_en low they carry nothing, and they are held to the tester's 4 ns plus
# the core period, the shortest of the domains.
set scan_inputs [get_ports -quiet scan_in*]
if {[llength $scan_inputs] > 0} {
  # Chain heads in the functional domains
  set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from $scan_inputs
}
set scan_outputs [get_ports -quiet scan_out*]
if {[llength $scan_outputs] > 0} {
  # Chain tails in the functional domains
  set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -to $scan_outputs
}

source $sdc_dir/derates.sdc
