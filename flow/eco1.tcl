# ECO 1 on the routed block of release 1.1: the replay count register

source flow/settings.tcl
source flow/reports.tcl

# Settings of this ECO
# The repair margins are the post-route ECO's, so that only what the change
# touched can fall below them. New cells are legalized within this distance
# of the place that their pins ask for.
set eco_name 13_eco1
set eco_prefix eco1_
set eco_domain clk_core
set eco_max_displacement {20 4}
set scan_repeater BUFx4_ASAP7_75t_R
set scan_repeater_distance 15000
set tap_buffer BUFx2_ASAP7_75t_L
set tap_slack 60
set tap_distance 25000
set relax_passes 10
set repair_rounds 3

set base_dir $::env(ECO1_BASE)
set patch_file $::env(ECO1_PATCH)
set base_chains $::env(ECO1_CHAINS)

# Routed database of release 1.1
read_kit
read_db $base_dir/12_eco.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $repair_dont_use
repair_margins

set db [ord::get_db]
set block [ord::get_db_block]

# Start state
# Each cell's master and place, and each net's pins, to find afterwards
# what changed.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set start_nets [$net getName] [net_pins $net]
}
set start_counts [cell_counts]
set start_utilization [utilization]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $flow_dir/$eco_name.before.rpt "Timing of the routed block of release 1.1"

# Logic patch
# The patch names the new flops and cells with their pins' nets, the pins
# of changed registers that take new nets, and the cells that no longer
# drive anything.
source $patch_file

# Setup slack of each frozen net that the new cells read, taken before any
# edit, on the extracted wires of release 1.1
set tap_slacks [dict create]
foreach cell [concat $eco_new_flops $eco_new_cells] {
  foreach {pin net_name} [lindex $cell 2] {
    if {[string match $eco_prefix* $net_name] || [dict exists $tap_slacks $net_name]} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$slack ne ""} {
      dict set tap_slacks $net_name $slack
    }
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match $::eco_prefix* $name]} {
      error "net $name of the frozen design is not in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

global_route -start_incremental

set removed_nets {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name of the patch is not in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend removed_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

set new_insts {}
set tapped [dict create]
foreach cell [concat $eco_new_flops $eco_new_cells] {
  lassign $cell name master_name pins clock_source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no library cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cell $name cannot be created, its name is taken"
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name of $name has no pin $pin"
    }
    set net [eco_net $net_name]
    $iterm connect $net
    if {![string match $eco_prefix* $net_name] && ![$iterm isOutputSignal]} {
      dict lappend tapped $net_name $iterm
    }
  }
  lappend new_insts $inst
}
set new_flops {}
foreach cell $eco_new_flops {
  lappend new_flops [$block findInst [lindex $cell 0]]
}

foreach rewire $eco_rewired {
  lassign $rewire name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

foreach net [lsort -unique $removed_nets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# First places
# Each new cell goes to the mean of the placed cells that drive its inputs
# and that its output drives, in rounds, so that cells that see only new
# cells follow the others. An input counts its driver alone, because the
# loads of a wide net can lie anywhere.
proc neighbour_mean {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set others [$net getITerms]
    } else {
      set driver [$net getFirstOutput]
      set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} {
        continue
      }
      lassign [dict get $placed $other_inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
set unplaced {}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    lappend unplaced $inst
  }
}
set first_placed $unplaced
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set left {}
  set found [dict create]
  foreach inst $unplaced {
    set place [neighbour_mean $inst $placed]
    if {$place eq {}} {
      lappend left $inst
    } else {
      dict set found $inst $place
    }
  }
  dict for {inst place} $found {
    dict set placed $inst $place
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells share no net with a placed cell"
}

# Each new cell then moves to the mean of all cells that share its nets,
# new ones included, which draws connected new logic together
set movable [dict create]
foreach inst $first_placed {
  dict set movable $inst 1
}
for {set pass 0} {$pass < $relax_passes} {incr pass} {
  foreach inst $first_placed {
    set place [neighbour_mean $inst $placed]
    if {$place ne {}} {
      dict set placed $inst $place
    }
  }
}
foreach inst $first_placed {
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Taps on frozen nets
# A net of the frozen design feeds its new loads through a buffer beside
# its driver where the driver had less than the tap slack in hand, or where
# a new load lies beyond the tap distance. Otherwise a new wire could load a
# path that release 1.1 closed narrowly, or a small driver, such as a full
# adder, that release 1.1 gave only short wires.
set taps 0
dict for {net_name iterms} $tapped {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $tap_slacks $net_name]} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set farthest 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] lx ly
    set farthest [expr {max($farthest, abs($lx - $dx) + abs($ly - $dy))}]
  }
  if {[dict get $tap_slacks $net_name] > $tap_slack && $farthest <= $tap_distance} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] ${eco_prefix}tap_$taps]
  set buffered [odb::dbNet_create $block ${eco_prefix}tap_${taps}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  incr taps
}
puts "eco: $taps taps buffered"

# Scan
# The new flops are shared out so that the chains stay equal to within one
# flop, the shortest chains first. Each joins its chain right behind the
# nearest clk_core scan flop of that chain, never behind the tail, which
# keeps its scan output, and takes that flop's scan enable net. A chain
# with no clk_core flop takes its new flop at its head, behind scan_in, with
# a lockup latch after it, clocked like it.
set chains [dict create]
set chain_comments {}
set file [open $base_chains]
# Names keep their backslashes, so the lines are split, not read as lists
while {[gets $file line] >= 0} {
  set fields [lsearch -all -inline -not -exact [split [string trim $line]] {}]
  if {[string match #* $line]} {
    lappend chain_comments $line
  } elseif {[lindex $fields 0] eq "chain"} {
    continue
  } elseif {[llength $fields] == 6} {
    lassign $fields chain position name kind domain inversions
    dict lappend chains $chain [list $name $kind $domain]
  } elseif {[llength $fields]} {
    error "unparsed line of $base_chains: $line"
  }
}
close $file

proc chain_flops {members} {
  set flops 0
  foreach member $members {
    if {[lindex $member 1] eq "flop"} {
      incr flops
    }
  }
  return $flops
}

set lengths [dict create]
dict for {chain members} $chains {
  dict set lengths $chain [chain_flops $members]
}
set quota [dict create]
foreach flop $new_flops {
  set shortest {}
  dict for {chain length} $lengths {
    if {$shortest eq "" || $length < [dict get $lengths $shortest]} {
      set shortest $chain
    }
  }
  dict incr lengths $shortest
  dict incr quota $shortest
}

# Nearest insertion point of each new flop in each chain with room
set pairs {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  dict for {chain count} $quota {
    set members [dict get $chains $chain]
    set best {}
    set best_distance 1e12
    foreach member [lrange $members 0 end-1] {
      lassign $member name kind domain
      if {$kind ne "flop" || $domain ne $eco_domain} {
        continue
      }
      lassign [[$block findInst $name] getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best head
      set best_distance [expr {abs([lindex [[$block findInst [lindex $members 0 0]] getLocation] 0] - $x)
                               + abs([lindex [[$block findInst [lindex $members 0 0]] getLocation] 1] - $y)}]
    }
    lappend pairs [list $best_distance $flop $chain $best]
  }
}

set scan_links {}
set lockup_latches {}
set repeaters 0
set joined [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance flop chain source_name
  if {[dict exists $joined $flop] || [dict get $quota $chain] == 0} {
    continue
  }
  dict set joined $flop 1
  dict incr quota $chain -1

  set members [dict get $chains $chain]
  set index [expr {$source_name eq "head" ? -1 : [lsearch -exact -index 0 $members $source_name]}]
  set next [lindex $members [expr {$index + 1}] 0]
  set next_domain [lindex $members [expr {$index + 1}] 2]
  set next_pin [expr {[lindex $members [expr {$index + 1}] 1] eq "lockup" ? "D" : "SI"}]
  set next_input [[$block findInst $next] findITerm $next_pin]
  set link_net [$next_input getNet]
  set enable_source [expr {$index < 0 ? $next : $source_name}]
  [$flop findITerm SE] connect [[[$block findInst $enable_source] findITerm SE] getNet]
  $next_input disconnect

  # A link of more than the repeater distance gets a buffer at each driving
  # end, since the link's old driver is often a small delay cell
  set next_location [[$block findInst $next] getLocation]
  set link_length [expr {abs([lindex $next_location 0] - [lindex [$flop getLocation] 0])
                         + abs([lindex $next_location 1] - [lindex [$flop getLocation] 1])}]
  if {$link_length > $scan_repeater_distance} {
    set repeater [odb::dbInst_create $block [$db findMaster $scan_repeater] ${eco_prefix}scan_repeater_$repeaters]
    set repeated [odb::dbNet_create $block ${eco_prefix}scan_repeater_${repeaters}_y]
    [$repeater findITerm A] connect $link_net
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation {*}$next_location
    $repeater setPlacementStatus PLACED
    lappend new_insts $repeater
    incr repeaters
    set link_net $repeated
  }
  [$flop findITerm SI] connect $link_net
  set flop_output [[$flop findITerm QN] getNet]
  set added [list [list [$flop getName] flop $eco_domain]]
  if {$next_domain ne $eco_domain} {
    set lockups [llength [lsearch -all -index 1 $members lockup]]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_${chain}_$lockups]
    set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
    [$latch findITerm D] connect $flop_output
    [$latch findITerm Q] connect $latch_net
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    lappend new_insts $latch
    lappend lockup_latches [list $latch $flop]
    lappend added [list [$latch getName] lockup $eco_domain]
    set flop_output $latch_net
  }
  if {$link_length > $scan_repeater_distance} {
    set repeater [odb::dbInst_create $block [$db findMaster $scan_repeater] ${eco_prefix}scan_repeater_$repeaters]
    set repeated [odb::dbNet_create $block ${eco_prefix}scan_repeater_${repeaters}_y]
    [$repeater findITerm A] connect $flop_output
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation {*}[$flop getLocation]
    $repeater setPlacementStatus PLACED
    lappend new_insts $repeater
    incr repeaters
    set flop_output $repeated
  }
  $next_input connect $flop_output

  dict set chains $chain [linsert $members [expr {$index + 1}] {*}$added]
  lappend scan_links [format "%-44s chain %2d behind %s (%.1f um)" [$flop getName] $chain $source_name \
    [expr {$distance / 1000.0}]]
}
if {[dict size $joined] != [llength $new_flops]} {
  error "[expr {[llength $new_flops] - [dict size $joined]}] new flops found no chain"
}

# Clock leaves
# Each new flop takes the nearest leaf net of the tree below its clock
# source, and a leaf takes at most three new sinks, so that its buffer's
# load stays close to what the tree builder sized it for.
proc clock_leaves {source_pin} {
  lassign [split $source_pin /] inst_name pin_name
  set root [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set leaves {}
  set nets [list [$root getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      set driver [$net getFirstOutput]
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

set leaf_sinks [dict create]
set leaves_of [dict create]
foreach cell $eco_new_flops {
  lassign $cell name master_name pins clock_source
  if {![dict exists $leaves_of $clock_source]} {
    dict set leaves_of $clock_source [clock_leaves $clock_source]
  }
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set best {}
  set best_distance 1e12
  foreach leaf [dict get $leaves_of $clock_source] {
    lassign $leaf net lx ly
    if {[dict exists $leaf_sinks $net] && [dict get $leaf_sinks $net] >= 3} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf below $clock_source for $name"
  }
  [$flop findITerm CLK] connect $best
  dict incr leaf_sinks $best
  foreach pair $lockup_latches {
    if {[lindex $pair 1] eq $flop} {
      [[lindex $pair 0] findITerm CLK] connect $best
      dict incr leaf_sinks $best
    }
  }
  puts [format "eco: %s on clock leaf %s (%.1f um)" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

set file [open $flow_dir/$eco_name.chains w]
puts $file [join $chain_comments \n]
dict for {chain members} $chains {
  set flops 0
  set lockups 0
  set lines {}
  set index 0
  foreach member $members {
    lassign $member name kind domain
    lappend lines "$chain $index $name $kind $domain [expr {$flops % 2}]"
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
    incr index
  }
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops lockups $lockups inversions [expr {$flops % 2}]"
  puts $file [join $lines \n]
}
close $file
global_connect

# Fill around the new cells
# The rows are full of fill, so the fill within a few microns of each new
# cell's place is taken out to leave room. The gaps are filled again at the
# end.
set fill_bin 2160
set fill_reach 2
set fill_bins [dict create]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set column [expr {$x / $fill_bin}]
  set row [expr {$y / 270}]
  for {set dx -$fill_reach} {$dx <= $fill_reach} {incr dx} {
    for {set dy -$fill_reach} {$dy <= $fill_reach} {incr dy} {
      dict set fill_bins [expr {$column + $dx}],[expr {$row + $dy}] 1
    }
  }
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $fill_bins [expr {$x / $fill_bin}],[expr {$y / 270}]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells taken out around the new cells"

# Legalize the new cells alone
# Every start cell is locked, so the routed neighbours stay where they are.
proc legalize_new_cells {} {
  global block start_cells eco_max_displacement
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $eco_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

# Routing of the change
# Wires of every net whose pins changed, or whose cells changed size or
# place since the last round, are routed again.
proc route_changes {round} {
  global block flow_dir eco_name
  set changed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![dict exists $::round_nets $name] || [dict get $::round_nets $name] ne $pins}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $::round_cells [$inst getName]] || [dict get $::round_cells [$inst getName]] ne $cell} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      incr changed_nets
      dict set ::rerouted_nets $name 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: round $round, $changed_nets nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/$eco_name.drc_$round.rpt -verbose 1
}

proc round_start {} {
  global block
  set ::round_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::round_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::round_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::round_nets [$net getName] [net_pins $net]
    }
  }
}

set rerouted_nets [dict create]
set round_cells $start_cells
set round_nets $start_nets
route_changes 1

# Repair of what the change touched
# On extracted wires, as in the post-route ECO, in rounds until nothing is
# below the margins, since each round's routing moves the figures a little.
# Release 1.1 met these margins everywhere, so only paths that the change
# reached can miss them.
proc eco_misses {} {
  global eco_setup_margin eco_hold_margin
  set count 0
  foreach corner $::corners {
    incr count [llength [find_timing_paths -corner $corner -path_delay max \
      -slack_max [expr {$eco_setup_margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1]]
    incr count [llength [find_timing_paths -corner $corner -path_delay min \
      -slack_max [expr {$eco_hold_margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1]]
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

for {set round 2} {$round <= $repair_rounds + 1} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set misses [eco_misses]
  puts "eco: before round $round, $misses endpoints and pins below the margins"
  if {$misses == 0} {
    break
  }
  round_start
  global_route -start_incremental

  # Start cells are kept as they are and where they are, because a resized
  # cell would overlap its neighbours, so repair buffers and pads instead.
  # Repair legalizes what it inserts, and would move unlocked cells for it.
  set kept_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
      lappend kept_cells $inst
    }
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap vt_swap} \
    -skip_gate_cloning {*}$eco_repair_args
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning {*}$eco_repair_args
  unset_dont_use $hold_cells
  set_dont_use $hold_barred
  repair_timing -hold -hold_margin $eco_hold_margin -skip_gate_cloning {*}$eco_repair_args {*}$hold_repair_args
  set_dont_use $hold_cells
  unset_dont_use $hold_barred
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  legalize_new_cells
  route_changes $round
}
set rerouted [dict size $rerouted_nets]

filler_placement $fill_cells
global_connect
check_placement -verbose

# Reports
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $flow_dir/$eco_name.after.rpt "Timing of the block after ECO 1"

set added 0
set resized 0
set moved 0
set removed 0
set hold_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    if {[string match HB* $master]} {
      incr hold_added
    }
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location
  if {$start_master ne $master} {
    incr resized
  }
  if {$start_location ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name start} $start_cells {
  if {![string match FILLER* [lindex $start 0]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set report [open $flow_dir/$eco_name.rpt w]
puts $report "ECO 1 on the routed block of release 1.1\n"
puts $report [format "%-34s %8d" "new flops" [llength $eco_new_flops]]
puts $report [format "%-34s %8d" "new logic cells of the patch" [llength $eco_new_cells]]
puts $report [format "%-34s %8d" "cells removed by the patch" [llength $eco_removed]]
puts $report [format "%-34s %8d" "cells added (fill aside)" $added]
puts $report [format "%-34s %8d" "of them hold delay cells" $hold_added]
puts $report [format "%-34s %8d" "cells removed (fill aside)" $removed]
puts $report [format "%-34s %8d" "cells resized" $resized]
puts $report [format "%-34s %8d" "start cells moved (fill aside)" $moved]
puts $report [format "%-34s %8d" "nets routed again" $rerouted]
puts $report [format "%-34s %7.1f%% to %.1f%%" "utilization" $start_utilization [utilization]]
puts $report "\nScan links\n"
puts $report [join $scan_links \n]
puts $report "\nCells by library cell, where the count changed\n"
puts $report [join [cell_changes $start_counts [cell_counts]] \n]
close $report

# Exceptions of the frozen table of the ECO's sign-off: the new flops by
# register, which the clock tree gains as sinks, the new lockup latches,
# and the start cells that the ECO removed
set file [open $flow_dir/$eco_name.except w]
set registers {}
foreach flop $new_flops {
  lappend registers [lindex [split [$flop getName] {\\$}] 0]*
}
foreach register [lsort -unique $registers] {
  puts $file $register
}
foreach pair $lockup_latches {
  puts $file [[lindex $pair 0] getName]
}
dict for {name start} $start_cells {
  if {![string match FILLER* [lindex $start 0]] && [$block findInst $name] eq "NULL"} {
    puts $file $name
  }
}
close $file

save_stage $eco_name
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $flow_dir/$eco_name.v
