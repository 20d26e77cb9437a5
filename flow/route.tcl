# Detailed route, with one round of repair on extracted wires

source flow/settings.tcl
source flow/reports.tcl
read_timed_stage 9_grt
set global_cells [cell_counts]

detailed_route -output_drc $flow_dir/10_route.drc.rpt -verbose 1

# Repair on extracted wires
# The estimates of the earlier stages put the clock trees later than the
# routed trees are, so hold repair put in delay cells that the extracted
# wires do not need, and setup at SS pays for them. Those come out first,
# then setup and hold are repaired, hold only where an end misses. The
# router then mends the nets that repair touched.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $flow_dir/10_route.first.rpt "Timing of the first detailed route on extracted wires"
global_route -start_incremental
recover_hold_cells $routed_hold_margin
repair_timing -setup -setup_margin $routed_setup_margin
unset_dont_use $hold_cells
set_dont_use $hold_barred
repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_args
set_dont_use $hold_cells
unset_dont_use $hold_barred
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $flow_dir/10_route.drc.rpt -verbose 1

set report [open $flow_dir/10_route.cells.rpt w]
puts $report "Cells changed by repair on extracted wires\n"
puts $report [join [cell_changes $global_cells [cell_counts]] \n]
close $report

save_stage 10_route
