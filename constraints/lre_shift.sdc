# lre block, scan shift mode (sign-off)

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
# register behind the OCCs. We tie each gate output low, and also cut the
# gate's clock arc, because the clock network that check_setup and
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

# Asynchronous inputs of the OCCs
# The capture request and the OCC enables reach the OCC flops on the
# functional clocks, where they are synchronized or static through a
# pattern. Only their setup side is bounded: the tester's 4 ns plus one
# period of the receiving clock. Their hold checks stay, as for every
# clocked port.

# Capture request into the core OCC synchronizer
set_max_delay 4888.889 -ignore_clock_latency -from [get_ports occ_capture] -to [get_clocks clk_core]
# Capture request into the net OCC synchronizer
set_max_delay 5280 -ignore_clock_latency -from [get_ports occ_capture] -to [get_clocks clk_net]
# Core OCC enable into the pulse sequencer
set_max_delay 4888.889 -ignore_clock_latency -from [get_ports occ_core_en] -to [get_clocks clk_core]
# Net OCC enable into the pulse sequencer
set_max_delay 5280 -ignore_clock_latency -from [get_ports occ_net_en] -to [get_clocks clk_net]

source $sdc_dir/derates.sdc
