# Timing-driven placement, design repair and the placed timing report

source flow/settings.tcl
read_kit
read_db $flow_dir/6_stitch.odb

# Until the flow constraints exist, the clock-only file of the flow folder stands in
set sdc $flow_sdc
if {![file exists $sdc]} {
  set sdc $flow_dir/clocks.sdc
}
read_sdc $sdc

source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Port buffers
# Every switching port gets a cell of its own at the edge. Clock ports are
# left out here and get theirs with the clock trees.
buffer_ports

# Hold reserve
# Hold repair after the clock trees puts several delay cells on each west
# input, between its port buffer and its flop. A soft blockage keeps the
# placer out of a strip along the west edge, and the clock tree stage
# removes it before hold repair, so those cells find room beside the ports.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set reserve [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  [expr {[$core xMin] + round($hold_reserve_width * $dbu)}] [$core yMax]]
$reserve setSoft

# Clock gates of the TX crossing
# Each gate drives a subtree over the whole crossing, since every entry
# spreads over it, so the twelve gates are fixed together at the centre of
# the crossing's registers, in two rows of six on the nearest free rows.
# Left to the placer they stood 62 um from that centre, toward the clk_core
# pin, and each subtree then started at one end of its registers.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $clock_cells} {
    lappend gates $inst
  }
}
if {[llength $gates]} {
  set names {}
  foreach inst $gates {
    lappend names [$inst getName]
  }
  set gates {}
  foreach name [lsort -dictionary $names] {
    lappend gates [$block findInst $name]
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_tx_cross.g_entry* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]

  # Fixed cells and macros with their halos, which the gates must clear
  set halo [expr {round($macro_halo * $dbu)}]
  set fixed {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
      lappend fixed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  proc span_free {fixed x_low y_low x_high y_high} {
    foreach box $fixed {
      lassign $box a b c d
      if {$x_low < $c && $x_high > $a && $y_low < $d && $y_high > $b} {
        return 0
      }
    }
    return 1
  }

  set master [[lindex $gates 0] getMaster]
  set width [expr {6 * [$master getWidth]}]
  set site [expr {round($site_width * $dbu)}]
  set best {}
  foreach lower [$block getRows] {
    set lower_box [$lower getBBox]
    if {abs([$lower_box yMax] - $center_y) > 40 * $dbu} {
      continue
    }
    foreach upper [$block getRows] {
      set upper_box [$upper getBBox]
      if {[$upper_box yMin] != [$lower_box yMax]} {
        continue
      }
      set x_low [expr {max([$lower_box xMin], [$upper_box xMin])}]
      set x_high [expr {min([$lower_box xMax], [$upper_box xMax]) - $width}]
      for {set x $x_low} {$x <= $x_high} {incr x $site} {
        set distance [expr {abs($x + $width / 2 - $center_x) + abs([$lower_box yMax] - $center_y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
          continue
        }
        if {[span_free $fixed $x [$lower_box yMin] [expr {$x + $width}] [$upper_box yMax]]} {
          set best [list $distance $x $lower $upper]
        }
      }
    }
  }
  if {$best eq ""} {
    error "place: no free span for the TX crossing's clock gates"
  }
  lassign $best distance x lower upper
  set k 0
  foreach inst $gates {
    set row [expr {$k < 6 ? $lower : $upper}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + ($k % 6) * [$master getWidth]}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr k
  }
  puts [format "place: %d clock gates fixed at (%.1f, %.1f) um, %.1f um from the centre of the crossing's registers" \
    [llength $gates] [expr {($x + $width / 2) / double($dbu)}] [expr {[[$lower getBBox] yMax] / double($dbu)}] \
    [expr {$distance / double($dbu)}]]
}

# Placement and repair
# Routability-driven: the placer looks at global routes and swells cells
# where they crowd, which the packer's logic in the east strip needs.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_target \
  -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Utilization of cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [$box getDX] * double([$box getDY])}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $used / $core_area}]

# Timing per clock at the slow corner
set report [open $flow_dir/7_place.timing.rpt w]
puts $report "Placed timing of $design at the slow corner ($sdc)"
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
puts $report ""
puts $report [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]

set worst_paths {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1 -corner slow]
  if {![llength $worst]} {
    puts $report [format "%-10s %10s %12s %10s" $name - - -]
    continue
  }
  set failing [find_timing_paths -path_group $name -sort_by_slack -corner slow \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set wns [get_property [lindex $worst 0] slack]
  puts $report [format "%-10s %10.1f %12.1f %10d" $name $wns $tns [llength $failing]]
  lappend worst_paths {*}[lrange $failing 0 9]
}

# Worst paths with their logic depth (cells between the two registers)
puts $report ""
puts $report [format "%8s %6s  %-50s %s" "slack" depth startpoint endpoint]
foreach path $worst_paths {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
      incr depth
    }
  }
  puts $report [format "%8.1f %6d  %-50s %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
foreach clock [get_clocks *] {
  report_checks -path_delay max -path_group [get_name $clock] -corner slow -fields {fanout} \
    -format full_clock_expanded >> $flow_dir/7_place.timing.rpt
}

save_stage 7_place
write_verilog -remove_cells [list $tap_master] $flow_dir/7_place.v
