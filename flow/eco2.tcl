# ECO 2 (release 1.4.1) on the routed database of release 1.4, in metal only

source flow/settings.tcl
source flow/reports.tcl

set eco_name 13_eco2
set base_dir $::env(ECO2_BASE)

# Routed database of release 1.4
read_kit
read_db $base_dir/12_eco.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_counts [cell_counts]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $flow_dir/$eco_name.before.rpt "Timing of the routed block of release 1.4"

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the routed database"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[[find_cell $inst] findITerm $pin] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Tapped nets
# Nets of release 1.4's routed netlist, which the flow rebuilds byte for
# byte. The access latch's flops have QN alone, so the write data come
# inverted. The address decodes read the latched address, and the global
# write is the decode cycle of a write below 0x10.
for {set bit 0} {$bit < 16} {incr bit} {
  set tap(wdata_n_$bit) [[pin_net "u_regions.wdata_q\[$bit\]\$_DFFE_PP_" QN] getName]
}
set tap(global_write)   _24354_
set tap(timeout_addr)   _22437_
set tap(status_addr_n)  _22441_
set tap(status_write_n) _39908_
set tap(core_reset_n)   net3827
set tap(error_next)     _37987_
set tap(globals_bit_3)  _22562_

foreach {role name} [array get tap] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: tapped net $name ($role) is not in the routed database"
  }
}

# Cut pins: cell, pin, the net it leaves and the new net it joins
# TIMEOUT's twenty flops load through one AO21 (global write and address,
# or the core reset), whose address input takes the zero check. The read
# data take STATUS[3] into the word of the registers below 0x10, which the
# read multiplexer's last AO222 selects in the decode cycle.
set cuts [list \
  [list _49486_ A2 $tap(timeout_addr) timeout_load_select] \
  [list "u_regions.reg_status\[1\]\$_DFFE_PP_" D $tap(error_next) status_error_next] \
  [list _47555_ B1 $tap(globals_bit_3) globals_bit_3_next] \
]
foreach cut $cuts {
  lassign $cut inst pin old new
  set net [[pin_net $inst $pin] getName]
  if {$net ne $old} {
    error "eco: $inst/$pin is on $net, not on $old"
  }
}

# New logic
# Each gate is a role, its function, its output net and its input nets.
# The write data are zero when all sixteen inverted bits are high, found by
# alternate NAND and NOR levels over bit pairs that lie close together.
set gates {}
set index 0
foreach pair {{14 15} {0 13} {10 12} {1 9} {3 11} {2 5} {4 8} {6 7}} {
  lassign $pair low high
  lappend gates [list zero_l1_$index nand2 wdata_set_$index [list $tap(wdata_n_$low) $tap(wdata_n_$high)]]
  incr index
}
for {set index 0} {$index < 4} {incr index} {
  lappend gates [list zero_l2_$index nor2 wdata_clear_$index \
    [list wdata_set_[expr {2 * $index}] wdata_set_[expr {2 * $index + 1}]]]
}
for {set index 0} {$index < 2} {incr index} {
  lappend gates [list zero_l3_$index nand2 wdata_half_set_$index \
    [list wdata_clear_[expr {2 * $index}] wdata_clear_[expr {2 * $index + 1}]]]
}
lappend gates [list zero_l4 nor2 wdata_zero {wdata_half_set_0 wdata_half_set_1}]

# TIMEOUT loads only with data that are not zero
lappend gates [list timeout_addr_n inv timeout_addr_n $tap(timeout_addr)]
lappend gates [list timeout_select nor2 timeout_load_select {timeout_addr_n wdata_zero}]

# Refusal, low while a global write to TIMEOUT holds zero data
lappend gates [list refuse_zero_n nand2 timeout_zero_n [list $tap(timeout_addr) wdata_zero]]
lappend gates [list refuse_zero inv timeout_zero timeout_zero_n]
lappend gates [list refuse nand2 timeout_refused_n [list $tap(global_write) timeout_zero]]

# Access result ERROR on a refusal
lappend gates [list error_next_n inv status_error_next_n $tap(error_next)]
lappend gates [list error nand2 status_error_next {status_error_next_n timeout_refused_n}]

# STATUS[3]
# Set by a refusal, kept unless a STATUS write has bit 3 high, cleared by
# the core reset. The flop gives QN alone.
lappend gates [list status_clear nor2 status_3_clear [list $tap(status_write_n) $tap(wdata_n_3)]]
lappend gates [list status_keep oai21 status_3_kept {status_3_n status_3_clear timeout_refused_n}]
lappend gates [list status_reset_n nand2 status_3_next_n [list status_3_kept $tap(core_reset_n)]]
lappend gates [list status_next inv status_3_next status_3_next_n]

# Read data bit 3 of the word below 0x10, high for STATUS with STATUS[3] set
lappend gates [list globals_bit_3_n inv globals_bit_3_n $tap(globals_bit_3)]
lappend gates [list globals_bit_3 oai21 globals_bit_3_next [list $tap(status_addr_n) status_3_n globals_bit_3_n]]

# Order of choice
# The gates at the cut pins, whose paths were already the latest, choose
# first, then the zero check from its output back to the write data.
set order {
  error error_next_n globals_bit_3 globals_bit_3_n timeout_select timeout_addr_n
  status_next status_reset_n status_keep status_clear refuse refuse_zero refuse_zero_n
  zero_l4 zero_l3_0 zero_l3_1 zero_l2_0 zero_l2_1 zero_l2_2 zero_l2_3
  zero_l1_0 zero_l1_1 zero_l1_2 zero_l1_3 zero_l1_4 zero_l1_5 zero_l1_6 zero_l1_7
}
if {[lsort $order] ne [lsort [lmap gate $gates {lindex $gate 0}]]} {
  error "eco: the order of choice does not list every gate once"
}

# Nets of the change are named eco2_ROLE, apart from every net of release
# 1.4, and any other name must be a net that exists
set new_nets [list status_3_n status_3_next]
foreach gate $gates {
  lappend new_nets [lindex $gate 2]
}
foreach cut $cuts {
  lappend new_nets [lindex $cut 3]
}

# Spare masters for each function
# Inputs that the function leaves unused go to the cluster's tie of the
# right level. Within a cluster the first fit wins.
set fits(nand2) {
  NAND2x1_ASAP7_75t_R {A B} {}
  AOI21x1_ASAP7_75t_R {A1 A2} {B lo}
  OAI21x1_ASAP7_75t_R {A2 B} {A1 lo}
  AOI22x1_ASAP7_75t_R {A1 A2} {B1 lo B2 lo}
  OAI22x1_ASAP7_75t_R {A2 B2} {A1 lo B1 lo}
}
set fits(nor2) {
  NOR2x1_ASAP7_75t_R {A B} {}
  AOI21x1_ASAP7_75t_R {A2 B} {A1 hi}
  OAI21x1_ASAP7_75t_R {A1 A2} {B hi}
  AOI22x1_ASAP7_75t_R {A2 B2} {A1 hi B1 hi}
  OAI22x1_ASAP7_75t_R {A1 A2} {B1 hi B2 hi}
}
set fits(inv) {
  INVx1_ASAP7_75t_R {A} {}
  INVx2_ASAP7_75t_R {A} {}
  NAND2x1_ASAP7_75t_R {A} {B hi}
  NOR2x1_ASAP7_75t_R {A} {B lo}
}
set fits(oai21) {
  OAI21x1_ASAP7_75t_R {A1 A2 B} {}
}

# Free spares by master
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_(\w+)$} [$inst getName] -> kind] && ![string match tie* $kind]} {
    dict lappend free [[$inst getMaster] getName] [$inst getName]
  }
}

# STATUS[3] flop
# The spare scan flop nearest the STATUS write decode, the read
# multiplexer's last gate for bit 3 and the access result flop
set anchor [mean [list [centre [[[$block findNet $tap(status_write_n)] getFirstOutput] getInst]] \
  [centre [find_cell _47555_]] \
  [centre [find_cell "u_regions.reg_status\[1\]\$_DFFE_PP_"]]]]
set flop {}
set flop_distance 1e30
foreach name [dict get $free SDFHx1_ASAP7_75t_R] {
  set reach [distance [centre [find_cell $name]] $anchor]
  if {$reach < $flop_distance} {
    set flop_distance $reach
    set flop $name
  }
}
set placed_driver(status_3_n) [find_cell $flop]
regexp {^(spare_\d+_\d+)_} $flop -> flop_cluster

# Clock of the flop: the leaf net of the register block's clock whose
# buffer is nearest, clk_core after its OCC
set leaf {}
set leaf_distance 1e30
foreach inst [$block getInsts] {
  if {![string match u_regions.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  set reach [distance [centre [$driver getInst]] [centre $placed_driver(status_3_n)]]
  if {$reach < $leaf_distance} {
    set leaf_distance $reach
    set leaf [$net getName]
  }
}
if {$leaf eq ""} {
  error "eco: no leaf net of the register block's clock"
}

# Choice of spares
# Each gate takes the nearest free spare that fits, from the mean of the
# pins that it joins and whose place is known: existing cells, the cut pins
# and the spares chosen before it. A larger gate costs 1 um more per step
# down the list, so plain cells go first nearby.
foreach gate $gates {
  set gate_of([lindex $gate 0]) $gate
}
set loads_at [dict create]
foreach cut $cuts {
  lassign $cut inst pin old new
  dict lappend loads_at $new [centre [find_cell $inst]]
}
dict lappend loads_at status_3_next [centre $placed_driver(status_3_n)]

set used {}
foreach role $order {
  lassign $gate_of($role) role function output inputs
  set points {}
  foreach input $inputs {
    if {[info exists placed_driver($input)]} {
      lappend points [centre $placed_driver($input)]
    } elseif {$input ni $new_nets} {
      lappend points [centre [[[$block findNet $input] getFirstOutput] getInst]]
    }
  }
  if {[dict exists $loads_at $output]} {
    lappend points {*}[dict get $loads_at $output]
  }
  set target [mean $points]

  set best {}
  set best_cost 1e30
  set rank 0
  foreach {master pins ties} $fits($function) {
    if {[dict exists $free $master]} {
      foreach name [dict get $free $master] {
        set cost [expr {[distance [centre [find_cell $name]] $target] + $rank}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $name $master $pins $ties]
        }
      }
    }
    incr rank
  }
  if {$best eq ""} {
    error "eco: no free spare for $role ($function)"
  }
  lassign $best name master pins ties
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $name]
  set placed_driver($output) [find_cell $name]
  foreach input $inputs {
    dict lappend loads_at $input [centre [find_cell $name]]
  }
  lappend used [list $name $master $role $output $inputs $pins $ties]
}

# Netlist change
# Routing is kept where nothing changed: the router takes the touched nets
# alone, which lose their wires first.
global_route -start_incremental

set touched [dict create]
set held_nets {}
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc net_named {name} {
  set block [ord::get_db_block]
  if {$name in $::new_nets} {
    set net [$block findNet eco2_$name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco2_$name]
    }
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the routed database"
    }
  }
  touch $net
  return $net
}

# The spares and their tie nets are held by dont_touch against the flow's
# repair. It is lifted for each change and put back after it.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach touched_net [list $old $net] {
    if {$touched_net ne "NULL" && [$touched_net isDoNotTouch]} {
      lappend ::held_nets $touched_net
      $touched_net setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

foreach entry $used {
  lassign $entry name master role output inputs pins ties
  set inst [find_cell $name]
  regexp {^(spare_\d+_\d+)_} $name -> cluster
  foreach pin $pins input $inputs {
    move_pin [$inst findITerm $pin] [net_named $input]
  }
  foreach {pin level} $ties {
    move_pin [$inst findITerm $pin] [net_named ${cluster}_$level]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm [net_named $output]
    }
  }
}

foreach cut $cuts {
  lassign $cut inst pin old new
  move_pin [[find_cell $inst] findITerm $pin] [net_named $new]
}

# The flop's scan enable goes low and its scan input stays tied high, so it
# holds its D in every mode and stays out of the chains.
set flop_inst [find_cell $flop]
move_pin [$flop_inst findITerm CLK] [net_named $leaf]
move_pin [$flop_inst findITerm SE] [net_named ${flop_cluster}_lo]
move_pin [$flop_inst findITerm D] [net_named status_3_next]
move_pin [$flop_inst findITerm QN] [net_named status_3_n]
lappend used [list $flop SDFHx1_ASAP7_75t_R status_flop status_3_n status_3_next {D} {SE lo}]

# Version 0x03: bit 0 moves from u_tie_0 onto u_tie_1's tie-high net,
# which leaves u_tie_0 and its copy in place and unloaded
set tie_low [[find_cell u_regions.u_version.u_tie_0] findITerm L]
set tie_high [[find_cell u_regions.u_version.u_tie_1] findITerm H]
set version_loads {}
foreach iterm [[$tie_low getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend version_loads $iterm
  }
}
if {![llength $version_loads]} {
  error "eco: u_tie_0 drives nothing in the routed database"
}

# Placement's tie repair gave a second load of bit 0, pin A3 of the read
# multiplexer's AO32, a tie-low copy of its own, which moves as well
foreach copy {{_47709_ A3 _47709__4968}} {
  lassign $copy inst pin tie
  set iterm [[find_cell $inst] findITerm $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne $tie
      || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "eco: $inst/$pin is not on the tie-low copy $tie"
  }
  lappend version_loads $iterm
}
foreach iterm $version_loads {
  move_pin $iterm [$tie_high getNet]
}

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Touched nets lose their wires
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $flow_dir/$eco_name.drc.rpt -verbose 1

# Cells must not change
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "added $name"
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "changed $name"
  }
}
dict for {name state} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "removed $name"
  }
}

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $flow_dir/$eco_name.after.rpt "Timing of the block after ECO 2"

set report [open $flow_dir/$eco_name.paths.rpt w]
puts $report "Worst paths through the nets of ECO 2, flow constraints (1.2 GHz grade)\n"
close $report
set new_pin_names {}
foreach entry $used {
  set inst [find_cell [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pin_names [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set new_pins [get_pins $new_pin_names]
foreach corner $corners {
  foreach delay {max min} {
    report_checks -through $new_pins -path_delay $delay -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -format end >> $flow_dir/$eco_name.paths.rpt
  }
}
report_checks -through $new_pins -path_delay max -corner slow -fields {fanout cap slew} >> $flow_dir/$eco_name.paths.rpt
report_checks -through $new_pins -path_delay min -corner fast -fields {fanout cap slew} >> $flow_dir/$eco_name.paths.rpt
report_checks -through [get_pins [$flop_inst getName]/QN] -path_delay min -corner fast -fields {fanout cap slew} \
  >> $flow_dir/$eco_name.paths.rpt

# Spares reconnected
set list [open $flow_dir/$eco_name.spares w]
puts $list "# Spare cells reconnected by ECO 2: instance, master, role"
foreach entry $used {
  lassign $entry name master role
  puts $list "$name $master $role"
}
close $list

# Spare flops that became registers of the patched RTL, for the
# equivalence check
set registers [open $flow_dir/$eco_name.registers w]
puts $registers "# Spare flops of ECO 2 and the RTL registers that they hold: spare, register"
puts $registers "$flop u_regions.timeout_refused_q"
close $registers

set report [open $flow_dir/$eco_name.rpt w]
puts $report "ECO 2 on the routed block of release 1.4\n"
puts $report [format "%-36s %-22s %-16s %s" spare master role output]
foreach entry $used {
  lassign $entry name master role output
  puts $report [format "%-36s %-22s %-16s %s" $name $master $role $output]
}
puts $report ""
puts $report "STATUS\[3\] flop $flop, [format %.1f $flop_distance] um from the STATUS decode and result flops"
puts $report "its clock from $leaf, whose buffer is [format %.1f $leaf_distance] um away"
puts $report "spares used [llength $used], nets routed again [dict size $touched]"
puts $report "cells added, removed, resized or moved [llength $changed]"
foreach line $changed {
  puts $report "  $line"
}
puts $report "\nNets routed again\n"
puts $report [join [lsort [dict keys $touched]] \n]
close $report

if {[llength $changed]} {
  error "eco: [llength $changed] cells changed, such as [lindex $changed 0]"
}

save_stage $eco_name
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $flow_dir/$eco_name.v
