# Post-route ECO on the routed block, on extracted wires

source flow/settings.tcl
source flow/reports.tcl
read_timed_stage 11_final

set block [ord::get_db_block]
set routed_cells [cell_counts]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $flow_dir/12_eco.before.rpt "Timing of the routed block before the ECO"

# What the routed block still misses
# A miss is an endpoint under the ECO margin at either corner, or a slew,
# capacitance or fanout limit broken anywhere.
proc misses {} {
  global corners eco_setup_margin eco_hold_margin
  set found [dict create]
  foreach corner $corners {
    dict set found setup/$corner [llength [find_timing_paths -corner $corner -path_delay max \
      -slack_max [expr {$eco_setup_margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1]]
    dict set found hold/$corner [llength [find_timing_paths -corner $corner -path_delay min \
      -slack_max [expr {$eco_hold_margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1]]
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  return $found
}

set before [misses]
set total 0
dict for {kind count} $before {
  puts "eco: before, $kind misses $count"
  incr total $count
}

if {$total == 0} {
  puts "eco: nothing to repair, the routed database is written unchanged"
} else {
  # Repair
  # Resizing comes first, buffers only where sizes do not reach. No logic
  # is rebuilt and no register is copied, so the netlist keeps the frozen
  # RTL's structure and names.
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap vt_swap} \
    -skip_gate_cloning {*}$eco_repair_args
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning {*}$eco_repair_args
  unset_dont_use $hold_cells
  set_dont_use $hold_barred
  repair_timing -hold -hold_margin $eco_hold_margin -skip_gate_cloning {*}$eco_repair_args {*}$hold_repair_args
  set_dont_use $hold_cells
  unset_dont_use $hold_barred

  # Legalize the new and resized cells alone
  # Every other cell is locked, so the routed neighbours stay where they are.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -end_incremental
  detailed_route -output_drc $flow_dir/12_eco.drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

set after [misses]
dict for {kind count} $after {
  puts "eco: after, $kind misses $count"
}
timing_report $flow_dir/12_eco.after.rpt "Timing of the block after the ECO"

# Changes by class
set resized 0
set removed 0
set added [dict create buffer 0 delay 0 other 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {[dict exists $routed_masters $name]} {
    if {[dict get $routed_masters $name] ne $master} {
      incr resized
    }
  } elseif {[string match HB* $master]} {
    dict incr added delay
  } elseif {[string match BUF* $master] || [string match INV* $master]} {
    dict incr added buffer
  } else {
    dict incr added other
  }
}
dict for {name master} $routed_masters {
  if {![string match FILLER* $master] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set report [open $flow_dir/12_eco.rpt w]
puts $report "ECO on the routed block\n"
puts $report [format "%-24s %8s %8s" misses before after]
dict for {kind count} $before {
  puts $report [format "%-24s %8d %8d" $kind $count [dict get $after $kind]]
}
puts $report ""
puts $report [format "%-24s %8d" "cells resized" $resized]
puts $report [format "%-24s %8d" "buffers added" [dict get $added buffer]]
puts $report [format "%-24s %8d" "delay cells added" [dict get $added delay]]
puts $report [format "%-24s %8d" "other cells added" [dict get $added other]]
puts $report [format "%-24s %8d" "cells removed" $removed]
if {$total == 0} {
  puts $report "\nNothing to repair: the database is the routed one, unchanged."
}
puts $report "\nCells by library cell, where the count changed\n"
puts $report [join [cell_changes $routed_cells [cell_counts]] \n]
close $report

save_stage 12_eco
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $flow_dir/12_eco.v
