# Clock trees, then setup and hold repair at both corners

source flow/settings.tcl
source flow/reports.tcl
read_kit
read_db $flow_dir/7_place.odb
read_sdc $flow_sdc

source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $repair_dont_use

# The platform prices clock wires at about 51 ohm/um. The trunks run on M5
# and above, which have about 19.
set_wire_rc -clock -layer $clock_estimate_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set placed_cells [cell_counts]

# Clock port buffers
# Each clock port gets one buffer just inside its pin.
set core [$block getCoreArea]
set port_buffer [$db findMaster $clock_port_buffer]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight]) / double($dbu)}]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_port_buffer \
    -location [list $x $y] -buffer_name ${port}_port -net_name ${port}_buffered]
  set port_net($port) [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}

# Clock cells in SLVT
# The OCC gates, the OCC output gate and the test clock mux sit in front of
# every tree, so their delay counts in full against the insertion limit.
foreach name $clock_cells {
  set inst [$block findInst $name]
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
  $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
}

# Tree roots
# A tree is built below each OCC output, below the test clock mux and on
# scan_clk in front of the gates. The OCC flops stay on the buffered port
# net beside the OCC, so the tree builder does not delay them to the
# latency of the registers it balances.
set tree_nets {}
foreach name $clock_root_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_nets [[$iterm getNet] getName]
    }
  }
}
lappend tree_nets $port_net(scan_clk)

# SRAM clock pins
# The tree builder would give the macros a branch of their own and clock
# them well before the registers around them. Their clock pins come off the
# net here, and each one goes onto the leaf net of its nearest register once
# the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  set registers {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$iterm getInst]
    }
  }
  lappend macro_clocks [list $pin $registers]
  $pin disconnect
}

# Power-saving clock gates
# Every clock gate outside the clock controllers, with the net it drives.
set power_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $clock_cells} {
    lappend power_gates $inst
  }
}
set gated_nets {}
foreach gate $power_gates {
  lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}

# Sink clustering
# Each net gets its own cluster size and diameter from its sink density,
# measured as the density a sink sees in its 10 um bin. A leaf may carry
# the load at which a BUFx4 SLVT leaf reaches its slew target at SS. Each
# sink adds its clock pin and its share of the cluster's wire, about
# 0.7 / sqrt(density) um for random sinks, so a sparse gated net takes
# fewer sinks a leaf over a wider diameter than the dense root net. A
# cluster of that size covers size / density, and its diameter is taken as
# the diagonal of a square of that area, since clusters tile the sinks.
proc sink_clustering {net_name} {
  global clock_leaf_load clock_sink_pin_load clock_wire_load clock_density_bin
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set bins [dict create]
  set sinks 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict incr bins [expr {int($x / ($clock_density_bin * $dbu))}],[expr {int($y / ($clock_density_bin * $dbu))}]
    incr sinks
  }
  set seen 0.0
  dict for {bin count} $bins {
    set seen [expr {$seen + $count * $count}]
  }
  set density [expr {$seen / $sinks / ($clock_density_bin * $clock_density_bin)}]
  set sink_load [expr {$clock_sink_pin_load + $clock_wire_load * 0.7 / sqrt($density)}]
  set size [expr {max(4, int($clock_leaf_load / $sink_load))}]
  set diameter [expr {sqrt(2.0 * $size / $density)}]
  puts [format "cts: %s: %d sinks, %.3f sinks/um2, %.2f fF a sink, cluster size %d, diameter %.1f um" \
    $net_name $sinks $density $sink_load $size $diameter]
  return [list $size $diameter]
}

# Gated trees
# One call a net, each with its own clustering.
foreach net $gated_nets {
  lassign [sink_clustering $net] size diameter
  clock_tree_synthesis -clk_nets $net -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $size -sink_clustering_max_diameter $diameter
}

# Gate clock pins
# With the gates on the root net, the tree builder traces through them to
# their registers and builds a root tree over all of them again (run r30:
# 573 leaves and twice the wire of release 1.3.1's tree, which clocks in
# every cycle). The gates come off the net here and go back onto the
# finished tree below.
set gate_pins {}
foreach gate $power_gates {
  set pin [$gate findITerm CLK]
  lappend gate_pins $pin
  $pin disconnect
}

# Root trees
# On the dense root nets a diameter bound at the derived figure (8.2 um on
# clk_core) cut the clusters to 12 sinks on average, 505 leaves where the
# size bound alone gave 223 with the same skew (run r30). These nets take
# the size bound alone, and the sparse gated nets above need the diameter
# to fill their clusters.
foreach net $tree_nets {
  lassign [sink_clustering $net] size diameter
  clock_tree_synthesis -clk_nets $net -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $size
}

# Leaf sizes
# The tree builder gave the root trees' leaves BUFx12f whatever their load
# (run r30: 407 of them on clk_core, 6.4 mW, against release 1.3.1's BUFx4
# leaves). Each leaf whose load fits a smaller tree buffer's leaf load
# takes that buffer: clock pins and the half perimeter of the leaf net's
# box, which bounds a small net's wire.
set leaf_budgets [list BUFx4_ASAP7_75t_SL $clock_leaf_load BUFx8_ASAP7_75t_SL $clock_leaf_load_x8]
set resized [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set box [$net getTermBBox]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  set wire [expr {([$box dx] + [$box dy]) / double($dbu)}]
  set load [expr {$sinks * $clock_sink_pin_load + $wire * $clock_wire_load}]
  foreach {master budget} $leaf_budgets {
    if {$load <= $budget} {
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        dict incr resized $master
      }
      break
    }
  }
}
dict for {master count} $resized {
  puts "cts: $count leaves now $master"
}

# Root buffers beside their root cells
# Left to the tree builder, the clk_core root buffer stood 100 um from the
# OCC, and the OCC's OR cell drove that wire itself (16.5 ps in run r13).
# Each buffer on a root net moves next to its root cell, so that the buffer
# drives the long wire.
foreach name $clock_root_cells {
  set root [$block findInst $name]
  set box [$root getBBox]
  foreach output [$root getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      lassign [$buffer getLocation] old_x old_y
      $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth]}] [$box yMin]
      puts [format "cts: root buffer %s of %s moved %.1f um" [$buffer getName] $name \
        [expr {(abs([$box xMin] - $old_x) + abs([$box yMin] - $old_y)) / double($dbu)}]]
    }
  }
}

# SRAM clock buffers
# Each macro gets a buffer of its own beside its clock pin, fed from the
# net in front of the leaf buffer of its nearest register. Hung on the leaf
# net itself, the 25 fF clock pin would slow that leaf and its registers.
foreach entry $macro_clocks {
  lassign $entry pin registers
  lassign [$pin getAvgXY] found x y
  set nearest {}
  set best {}
  foreach register $registers {
    set box [$register getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set leaf_buffer [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  set name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock]
  set net [odb::dbNet_create $block ${name}_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s, beside leaf %s of %s" $name [$branch getName] \
    [$leaf_buffer getName] [$nearest getName]]
}
global_connect
detailed_placement

# Constraints again
# Port budgets count from the tree's latency once it is built.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_cts -out_file $flow_dir/8_cts.tree.rpt
repair_margins

# Gate taps
# The gates hang together on one buffer beside them. It is first fed from
# the root buffer's net, which gives the delay from a tap through the
# buffer, the gates and their subtrees to the gated registers. The buffer
# then moves to the net of clk_core's tree whose arrival brings the gated
# registers nearest the mean of the ungated ones. The best candidates by
# that first estimate are tried in turn, since a far tap adds wire.
if {[llength $gate_pins]} {
  set sum_x 0
  set sum_y 0
  foreach pin $gate_pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set gate_x [expr {$sum_x / [llength $gate_pins]}]
  set gate_y [expr {$sum_y / [llength $gate_pins]}]
  set tap_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] gate_clock_tap]
  set tap_net [odb::dbNet_create $block gate_clock_tap_net]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $tap_net
  foreach pin $gate_pins {
    $pin connect $tap_net
  }
  $tap_buffer setLocation $gate_x $gate_y
  $tap_buffer setPlacementStatus PLACED

  set root_buffer [[[[$block findInst u_occ_core.u_or] findITerm Y] getNet] getFirstOutput]
  set first_net [[[[$root_buffer getInst] findITerm Y] getNet] getName]
  [$tap_buffer findITerm A] connect [$block findNet $first_net]
  global_connect
  estimate_parasitics -placement
  lassign [gated_and_ungated $gate_pins] gated_mean ungated_mean
  set tap_arrival [clock_arrival [get_pins [[$root_buffer getInst] getName]/Y] clk_core]
  puts [format "cts: gates tapped at %s (%.1f ps): gated registers %.1f ps, ungated %.1f ps" \
    $first_net $tap_arrival $gated_mean $ungated_mean]
  set through [expr {$gated_mean - $tap_arrival}]

  set candidates {}
  set nets [list [$block findNet $first_net]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || $inst eq $tap_buffer} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      set arrival [clock_arrival [get_pins [$inst getName]/Y] clk_core]
      if {$arrival ne ""} {
        lappend candidates [list [expr {abs($arrival + $through - $ungated_mean)}] [$output getName] $arrival]
      }
    }
  }
  set best [list [expr {abs($gated_mean - $ungated_mean)}] $first_net]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$gate_tap_tries - 1}]] {
    lassign $candidate offset name arrival
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect [$block findNet $name]
    estimate_parasitics -placement
    lassign [gated_and_ungated $gate_pins] gated_mean ungated_mean
    puts [format "cts: gates tapped at %s (%.1f ps): gated registers %.1f ps, ungated %.1f ps" \
      $name $arrival $gated_mean $ungated_mean]
    if {abs($gated_mean - $ungated_mean) < [lindex $best 0]} {
      set best [list [expr {abs($gated_mean - $ungated_mean)}] $name]
    }
  }
  [$tap_buffer findITerm A] disconnect
  [$tap_buffer findITerm A] connect [$block findNet [lindex $best 1]]
  estimate_parasitics -placement
  lassign [gated_and_ungated $gate_pins] gated_mean ungated_mean

  # A second buffer in front of the tap delays the gated registers by one
  # buffer, where they are that much early.
  if {$gated_mean < $ungated_mean - $gate_tap_step / 2} {
    set delay_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] gate_clock_delay]
    set delay_net [odb::dbNet_create $block gate_clock_delay_net]
    $delay_net setSigType CLOCK
    [$delay_buffer findITerm A] connect [$block findNet [lindex $best 1]]
    [$delay_buffer findITerm Y] connect $delay_net
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect $delay_net
    $delay_buffer setLocation $gate_x $gate_y
    $delay_buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    lassign [gated_and_ungated $gate_pins] delayed_mean delayed_ungated
    puts [format "cts: gates behind a second buffer: gated registers %.1f ps, ungated %.1f ps" $delayed_mean $delayed_ungated]
    if {abs($delayed_mean - $delayed_ungated) < abs($gated_mean - $ungated_mean)} {
      set gated_mean $delayed_mean
      set ungated_mean $delayed_ungated
    } else {
      [$tap_buffer findITerm A] disconnect
      [$tap_buffer findITerm A] connect [$block findNet [lindex $best 1]]
      odb::dbInst_destroy $delay_buffer
      odb::dbNet_destroy $delay_net
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  lassign [gated_and_ungated $gate_pins] gated_mean ungated_mean
  puts [format "cts: gates on %s: gated registers %.1f ps, ungated %.1f ps" [lindex $best 1] $gated_mean $ungated_mean]
}

# West-edge latency
# A leaf that clocks west output flops later than the cap hands them to a
# buffer of their own, fed one level further up the tree, which skips one
# buffer stage. The other sinks of the leaf stay where they are.
set west_limit [expr {$west_latency_cap * $clock_late_derate}]
set west_late {}
foreach entry [west_arrivals] {
  if {[lindex $entry 0] > $west_limit} {
    lappend west_late [lindex $entry 1]
  }
}
puts [format "cts: west output flops at %.1f ps at the latest, cap %.1f ps with the late derate, %d over it" \
  [lindex [lindex [west_arrivals] 0] 0] $west_limit [llength $west_late]]
set groups [dict create]
foreach name $west_late {
  set clock_pin [[$block findInst $name] findITerm CLK]
  dict lappend groups [[[$clock_pin getNet] getFirstOutput] getInst] $clock_pin
}
set count 0
dict for {leaf clock_pins} $groups {
  set parent [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
    continue
  }
  set upper [[[$parent getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[$parent getInst] getMaster] west_clock_$count]
  set net [odb::dbNet_create $block west_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [[$clock_pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $clock_pins]}] [expr {$sum_y / [llength $clock_pins]}]
  $buffer setPlacementStatus PLACED
  puts "cts: [llength $clock_pins] west output flops of [$leaf getName] moved to west_clock_$count on [$upper getName]"
  incr count
}
if {$count > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: west output flops at %.1f ps at the latest after the move" [lindex [lindex [west_arrivals] 0] 0]]
}

# Setup and hold repair
# The hold reserve along the west edge is opened for the delay cells.
repair_design
repair_timing -setup -setup_margin $setup_margin
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
unset_dont_use $hold_cells
set_dont_use $hold_barred
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
set_dont_use $hold_cells
unset_dont_use $hold_barred
detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_report $flow_dir/8_cts.timing.rpt "Timing after the clock trees and repair"
set report [open $flow_dir/8_cts.cells.rpt w]
puts $report "Cells added by the clock trees and repair\n"
puts $report [join [cell_changes $placed_cells [cell_counts]] \n]
close $report

save_stage 8_cts
