# Detailed route, with one round of repair on extracted wires

source flow/settings.tcl
source flow/reports.tcl
read_timed_stage 9_grt
set global_cells [cell_counts]

detailed_route -output_drc $flow_dir/10_route.drc.rpt -verbose 1

# Cell delays along a path, by instance
proc cell_delays {path} {
  set delays [dict create]
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      dict set delays [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $delays
}

# Delay cells that an endpoint short of setup can give up. The slowest go
# first, as long as the endpoint's worst hold slack at either corner keeps
# its margin. Only cells that drive a single pin are taken, so no other
# endpoint loses hold delay.
proc spare_delay_cells {setup_margin hold_margin} {
  set spare {}
  foreach path [find_timing_paths -corner slow -path_delay max -slack_max $setup_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set need [expr {$setup_margin - [get_property $path slack]}]
    set room {}
    set early_delays {}
    foreach corner $::corners {
      foreach hold [find_timing_paths -to $endpoint -corner $corner -path_delay min -group_path_count 10] {
        set slack [expr {[get_property $hold slack] - $hold_margin}]
        if {$room eq "" || $slack < $room} {
          set room $slack
          set early_delays [cell_delays $hold]
        }
      }
    }
    set gained 0.0
    foreach {cell delay} [lsort -stride 2 -index 1 -real -decreasing [cell_delays $path]] {
      if {$gained >= $need} {
        break
      }
      set inst [get_cells $cell]
      if {![string match HB* [get_property $inst ref_name]] || ![dict exists $early_delays $cell]
          || [llength [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]] != 1} {
        continue
      }
      set cost [dict get $early_delays $cell]
      if {$cost > $room} {
        continue
      }
      lappend spare $cell
      set room [expr {$room - $cost}]
      set gained [expr {$gained + $delay}]
    }
  }
  return [lsort -unique $spare]
}

# Repair on extracted wires
# The estimates put the clock trees about 20 ps later than the routed trees
# are, at SS and FF alike, so hold repair padded the west inputs for more
# than they need and their setup at SS falls short once routed. The setup
# repair leaves delay cells alone, so the spare ones come out first. The
# router then mends the nets that repair touched.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $flow_dir/10_route.first.rpt "Timing of the first detailed route on extracted wires"
global_route -start_incremental
set spare [spare_delay_cells $routed_setup_margin $routed_hold_margin]
puts "route: [llength $spare] spare delay cells removed"
if {[llength $spare]} {
  remove_buffers [get_cells $spare]
}
repair_timing -setup -setup_margin $routed_setup_margin
unset_dont_use $hold_cells
set_dont_use $hold_barred
repair_timing -hold -hold_margin $routed_hold_margin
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
