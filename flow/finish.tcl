# Fill, final database, DEF and netlist, then timing on extracted wires

source flow/settings.tcl
source flow/reports.tcl
read_timed_stage 10_route

# Row fill
# Every gap in the rows takes a filler, which ASAP7 needs, and the taps stay.
# Fillers carry only the M1 rails, so they go in after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The kit's LEF holds no antenna rules and no diode cell, so the check only
# confirms that nothing is found.
check_antennas

save_stage 11_final
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $flow_dir/11_final.v

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $flow_dir/11_final.timing.rpt "Timing of the routed block on extracted wires"
