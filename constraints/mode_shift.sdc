# lre block, scan shift mode for sign-off, sourced after a grade's core period

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc
source $sdc_dir/scan_clock.sdc
source $sdc_dir/clock_cells.sdc

# Shift mode: test clocking on
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan muxes select the chains
set_case_analysis 1 [get_ports scan_en]

# Clock selection
# clk_core and clk_net keep running in shift, for the OCC synchronizers.
# The functional gates are closed, but the timer passes no constant through
# a gate's enable latch, so clk_core and clk_net would still reach every
# register behind the OCCs. Each gate output is tied low, and the gate's
# clock arc is cut, because the clock network that check_setup and
# all_registers use follows arcs and ignores constants.
set core_gate [clock_cell u_occ_core/u_func_gate/u_icg]
set net_gate [clock_cell u_occ_net/u_func_gate/u_icg]
# Core OCC: clk_core gated off
set_case_analysis 0 [get_pins [get_full_name $core_gate]/GCLK]
# Core OCC: clk_core gated off, for the clock network
set_disable_timing -from CLK -to GCLK $core_gate
# Net OCC: clk_net gated off
set_case_analysis 0 [get_pins [get_full_name $net_gate]/GCLK]
# Net OCC: clk_net gated off, for the clock network
set_disable_timing -from CLK -to GCLK $net_gate
# Test clock mux: clk_cfg deselected, for the clock network
set_disable_timing -from B1 -to Y [clock_cell u_cfg_clock_mux/u_mux]

# Every port, 4 ns against scan_clk
# The tester drives and samples all ports at the shift rate.
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [all_outputs]
set_input_delay -clock scan_clk -max 4000 $shift_inputs
set_input_delay -clock scan_clk -min 0 $shift_inputs
set_output_delay -clock scan_clk -max 4000 $shift_outputs
set_output_delay -clock scan_clk -min 0 $shift_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $shift_inputs
set_load 5 $shift_outputs

# Functional inputs in shift
# With scan_en high every scan flop takes SI, and the west, east and north
# inputs end at D pins that the scan muxes do not select, so nothing that
# they carry is captured in shift. The kit's scan flop has setup and hold
# arcs on D without a condition beside those that ask for SE low, so the case
# analysis on scan_en leaves these checks in place, and they would ask for
# hold delay that no shift cycle needs. The scan shift simulation drives new
# random values on every functional input in every shift cycle, around both
# edges of scan_clk, and all 16 chains still compare. What the tester drives
# and strobes in shift keeps its checks: scan_in, scan_out, scan_en,
# test_mode, the OCC controls and the resets, and the functional outputs.
set functional_inputs [get_ports {sn_valid sn_addr* sn_data* cm_ready tx_tready rx_tvalid rx_tdata* rx_tkeep* rx_tlast
                                  ring_in_valid ring_in_data* ring_node_id*}]
# Functional inputs: captured by no register while scan_en is high
set_false_path -from $functional_inputs

# Asynchronous inputs of the OCCs
# The capture request and the OCC enables reach the OCC flops on the
# functional clocks, where they are synchronized or static through a
# pattern. Only their setup side is bounded: the tester's 4 ns plus one
# period of the receiving clock. Their hold checks stay, as for every
# clocked port.

# Capture request into the core OCC synchronizer
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports occ_capture] -to [get_clocks clk_core]
# Capture request into the net OCC synchronizer
set_max_delay 5280 -ignore_clock_latency -from [get_ports occ_capture] -to [get_clocks clk_net]
# Core OCC enable into the pulse sequencer
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports occ_core_en] -to [get_clocks clk_core]
# Net OCC enable into the pulse sequencer
set_max_delay 5280 -ignore_clock_latency -from [get_ports occ_net_en] -to [get_clocks clk_net]

source $sdc_dir/derates.sdc
