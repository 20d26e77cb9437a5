# lre block, at-speed capture mode for sign-off, sourced after a grade's core period

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc
source $sdc_dir/scan_clock.sdc
source $sdc_dir/clock_cells.sdc

# Capture mode: test clocking on
set_case_analysis 1 [get_ports test_mode]
# Capture mode: scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]
# Capture mode: both OCCs give their two pulses
set_case_analysis 1 [get_ports occ_core_en]
# Capture mode: both OCCs give their two pulses
set_case_analysis 1 [get_ports occ_net_en]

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
# Test clock mux: clk_cfg deselected, for the clock network
set_disable_timing -from B1 -to Y [clock_cell u_cfg_clock_mux/u_mux]

source $sdc_dir/interfaces.sdc

# North: register ring
# With test_mode high the test clock mux gives the cfg domain scan_clk, so
# the ring ports count from scan_clk here.
set north_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set north_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay -clock scan_clk -max 4000 $north_inputs
set_input_delay -clock scan_clk -min 0 $north_inputs
set_output_delay -clock scan_clk -max 4000 $north_outputs
set_output_delay -clock scan_clk -min 0 $north_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $north_inputs
set_load 5 $north_outputs

# Crossings
# Each path passes a two-flop synchronizer, or is a FIFO word or held bridge
# register whose use waits for one. A path must settle within the shorter
# period of its two clocks, from ideal edges, and has no hold relation. The
# cfg domain runs on scan_clk here. Its crossings are named by register, so
# that the south ports, which also count from scan_clk, keep their checks.
set cfg_registers [all_registers -clock scan_clk]

# Core to net: TX crossing words, ack crossing read pointer, reset flags
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_net]
# Core to net: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_net]

# Net to core: ack crossing words, TX crossing read pointer, reset flags
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_net] -to [get_clocks clk_core]
# Net to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_net] -to [get_clocks clk_core]

if {[llength $cfg_registers] > 0} {
  # Core to cfg: bridge acknowledge toggle, read data and status, reset flags
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $cfg_registers
  # Core to cfg: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks clk_core] -to $cfg_registers

  # Cfg to core: bridge request toggle, address and write data, reset flags
  set_max_delay $core_period -ignore_clock_latency -from $cfg_registers -to [get_clocks clk_core]
  # Cfg to core: asynchronous, no hold relation
  set_false_path -hold -from $cfg_registers -to [get_clocks clk_core]
}

# Asynchronous south inputs
# Resets and occ_capture are synchronized in their own domain, so only their
# setup side is bounded: the tester's 4 ns plus one period of the receiving
# clock. Their hold checks stay, as for every clocked port. The cfg reset
# needs no bound here, as its synchronizer runs on scan_clk.

# Core reset into its synchronizer
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports rst_core_n]
# Net reset into its synchronizer
set_max_delay 5280 -ignore_clock_latency -from [get_ports rst_net_n]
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
