# Global route, with repair on the routes' parasitics

source flow/settings.tcl
source flow/reports.tcl
read_timed_stage 8_cts
set block [ord::get_db_block]
set cts_cells [cell_counts]

# Routing capacity per layer
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_report_file $flow_dir/9_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global routes
global_route -start_incremental
# Delay cells that the estimate of the clock tree stage put in beyond the
# margin come out first, then setup and hold are repaired, hold only where
# an end misses.
repair_design
recover_hold_cells $hold_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
set_dont_use $hold_barred
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
set_dont_use $hold_cells
unset_dont_use $hold_barred
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/9_grt.congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

timing_report $flow_dir/9_grt.timing.rpt "Timing on global routes after repair"
set report [open $flow_dir/9_grt.cells.rpt w]
puts $report "Cells changed by repair on global routes\n"
puts $report [join [cell_changes $cts_cells [cell_counts]] \n]
close $report

save_stage 9_grt
