# Detailed route, with one round of repair on extracted wires

source flow/settings.tcl
source flow/reports.tcl
read_timed_stage 9_grt
set global_cells [cell_counts]

detailed_route -output_drc $flow_dir/10_route.drc.rpt -verbose 1

# Repair on extracted wires
# The estimates put the clock trees about 20 ps later at the west input
# registers than the routed trees are, so hold repair padded those inputs
# for more than they need and their setup at SS falls short once routed.
# Repair on the extraction takes that back and the router mends the nets
# it touched.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $flow_dir/10_route.first.rpt "Timing of the first detailed route on extracted wires"
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
unset_dont_use $hold_cells
set_dont_use $hold_barred
repair_timing -hold -hold_margin $hold_margin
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
