# Power of the sustained workload at the typical corner, by group, kind and clock

source flow/settings.tcl
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set sdc $::env(POWER_SDC)
set report $::env(POWER_REPORT)
set scope lre_tb/dut
set min_coverage 0.95

# Typical corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2\[12\]*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Design, mode, parasitics and activity
read_verilog $netlist
link_design $design
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
read_saif -scope $scope $saif

# Coverage
# Every pin counts, clock pins included. A pin that only a global or input
# default covers is unannotated.
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated -1
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
if {$unannotated < 0 || $annotated + $unannotated == 0} {
  error "power: cannot read the activity annotation:\n$annotation"
}
set pins [expr {$annotated + $unannotated}]
set coverage [expr {double($annotated) / $pins}]
puts [format "power: activity on %d of %d pins (%.2f%%)" $annotated $pins [expr {100 * $coverage}]]
if {$coverage < $min_coverage} {
  error [format "power: activity covers %.2f%% of pins, below %.0f%%" [expr {100 * $coverage}] [expr {100 * $min_coverage}]]
}

# The run must be at the mode's core period. Each SRAM clock pin is checked,
# since a clock port takes its activity from the SDC rather than the run.
set core_period [expr {1e9 * [sta::time_ui_sta [get_property [get_clocks clk_core] period]]}]
foreach master $macro_masters {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    set pin [get_pins [get_full_name $inst]/$macro_clock_pin]
    lassign [get_property $pin activity] density duty origin
    set ratio [expr {$density * $core_period * 1e-9 / 2.0}]
    if {$origin ne "saif" || abs($ratio - 1.0) > 0.01} {
      error [format "power: %s toggles %.4f times per clk_core half period of the SDC (%s), from %s" \
        [get_full_name $pin] $ratio $sdc $origin]
    }
  }
}
puts [format "power: clk_core period %.6f ns in the SDC and at the SRAM clock pins in the run" $core_period]

# Groups and kinds as the tool reports them
set scene [sta::cmd_scene]
report_power -digits 4
set design_groups [sta::design_power $scene]
set group_names {total sequential combinational clock macro pad}
foreach name $group_names {
  set groups($name) [lrange $design_groups 0 3]
  set design_groups [lrange $design_groups 4 end]
}

# Each instance by group and by clock
# A cell is in the clock group when every output is in a clock network, as
# the tool groups it. Its clock, and a register's or macro's, is the set of
# clocks at its clock network pins.
proc clock_names {pins} {
  set names {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  if {$names eq {}} {
    return none
  }
  return [join [lsort -unique $names] +]
}

set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set names {internal switching leakage}
set sequential_cells {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set clock_outputs 0
  foreach pin $outputs {
    incr clock_outputs [sta::is_clock $pin]
  }
  if {[lsearch -exact $macro_masters [get_property $inst ref_name]] >= 0} {
    set group macro
    set clocks [clock_names [get_pins $name/$macro_clock_pin]]
    lappend macros($clocks) $inst
  } elseif {[llength $outputs] > 0 && $clock_outputs == [llength $outputs]} {
    set group clock
    set clocks [clock_names $outputs]
  } elseif {[dict exists $registers $name]} {
    set group sequential
    set clocks [clock_names [get_pins -of_objects $inst -filter "direction == input"]]
  } else {
    set group combinational
    set clocks -
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set instance_group($name) $group
  if {$group eq "sequential"} {
    lappend sequential_cells [list $inst $clocks $internal $switching $leakage]
  }
  foreach kind $names value [list $internal $switching $leakage] {
    set key "$group,$clocks,$kind"
    if {![info exists sums($key)]} {
      set sums($key) 0.0
      set counts($group,$clocks) 0
    }
    set sums($key) [expr {$sums($key) + $value}]
  }
  incr counts($group,$clocks)
}

# The sums by instance must give the tool's own groups
foreach group {sequential combinational clock macro} {
  set sum 0.0
  foreach key [array names sums "$group,*"] {
    set sum [expr {$sum + $sums($key)}]
  }
  set expected [lindex $groups($group) 3]
  if {abs($sum - $expected) > 1e-3 * [lindex $groups(total) 3] + 1e-9} {
    error [format "power: %s instances sum to %.4e W, the group to %.4e W" $group $sum $expected]
  }
}

# Every SRAM must be on clk_core, or the split below would be wrong
set macro_clocks [array names macros]
if {$macro_clocks ne "clk_core"} {
  error "power: SRAM clocks are {$macro_clocks}, not clk_core alone"
}

# Register groups
# A group is one register array of a module instance on one clock, and one
# entry of it when the array has two dimensions. The flat netlist keeps the
# hierarchy in the instance name (u_tx_cross.line_q[3][127]), and a $ starts
# the suffix that synthesis adds.
proc register_group {name} {
  regsub {\$.*} $name {} name
  if {![regexp {^([^.]+)\.(.+)$} $name -> module path]} {
    set module $::design
    set path $name
  }
  set indices [regexp -all -inline {\[[0-9]+\]} $path]
  regsub -all {\[[0-9]+\]} $path {} array
  set entry -
  if {[llength $indices] > 1} {
    set entry [string trim [lindex $indices 0] {[]}]
  }
  return [list $module $array $entry]
}

set group_keys {}
set clock_pins {}
foreach record $sequential_cells {
  lassign $record inst clocks internal switching leakage
  set name [get_full_name $inst]
  set key [list {*}[register_group $name] $clocks]
  if {![info exists group_index($key)]} {
    set index [llength $group_keys]
    set group_index($key) $index
    lappend group_keys $key
    foreach field {registers internal switching leakage toggles toggles_max toggled} {
      set group_sums($index,$field) 0
    }
  }
  set index $group_index($key)
  incr group_sums($index,registers)
  foreach field {internal switching leakage} value [list $internal $switching $leakage] {
    set group_sums($index,$field) [expr {$group_sums($index,$field) + $value}]
  }

  # Output toggles per cycle of the register's own clock
  if {$clocks ne "none" && [llength [split $clocks +]] == 1} {
    set period [sta::time_ui_sta [get_property [get_clocks $clocks] period]]
    set rate 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set rate [expr {max($rate, [lindex [get_property $pin activity] 0] * $period)}]
    }
    set group_sums($index,toggles) [expr {$group_sums($index,toggles) + $rate}]
    set group_sums($index,toggles_max) [expr {max($group_sums($index,toggles_max), $rate)}]
    incr group_sums($index,toggled)
  }

  set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    error "power: $name has [llength $clock_pin] register clock pins"
  }
  lappend clock_pins $clock_pin
  set register_index($inst) $index
  set net [get_nets -of_objects $clock_pin]
  set net_name [get_full_name $net]
  set leaf_net($net_name) $net
  dict incr leaf_registers($net_name) $index
}

# Leaf nets
# The net at a register clock pin and its driver, with the driver's power
# before any activity below is changed. A port drives no cell.
foreach net_name [lsort [array names leaf_net]] {
  set net $leaf_net($net_name)
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] > 1} {
    error "power: leaf net $net_name has [llength $drivers] drivers"
  }
  if {[llength $drivers] == 1} {
    set driver [get_cells -of_objects $drivers]
    set driver_name [get_full_name $driver]
    set leaf_cell($net_name) [get_property $driver ref_name]
    set leaf_group($net_name) $instance_group($driver_name)
    set leaf_clocks($net_name) [clock_names $drivers]
    lassign [sta::instance_power $driver $scene] internal switching leakage
  } else {
    set driver_name [get_full_name [get_ports -of_objects $net]]
    set leaf_cell($net_name) port
    set leaf_group($net_name) port
    set leaf_clocks($net_name) -
    lassign {0.0 0.0 0.0} internal switching leakage
  }
  set leaf_driver($net_name) $driver_name
  set leaf_power($net_name) [list $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
  set leaf_sinks($net_name) [llength [get_pins -of_objects $net -filter "direction == input"]]
}

# SRAM clock pins
# The macro Liberty gives each clock edge a fixed energy. Their share is
# what the macros lose when the clock pins alone have no activity, which
# leaves the net's switching with the driver. Done last, since it changes
# the activity.
set macro_before 0.0
foreach inst $macros(clk_core) {
  set macro_before [expr {$macro_before + [lindex [sta::instance_power $inst $scene] 0]}]
}
set macro_clock_pins {}
foreach inst $macros(clk_core) {
  lappend macro_clock_pins [get_pins [get_full_name $inst]/$macro_clock_pin]
}
set_power_activity -pins $macro_clock_pins -density 0 -duty 0
set macro_after 0.0
foreach inst $macros(clk_core) {
  set macro_after [expr {$macro_after + [lindex [sta::instance_power $inst $scene] 0]}]
}
set macro_clock_power [expr {$macro_before - $macro_after}]

# Register clock pins
# Measured the same way: the internal power that each register loses when
# its clock pin alone has no activity.
set_power_activity -pins $clock_pins -density 0 -duty 0.5
for {set index 0} {$index < [llength $group_keys]} {incr index} {
  set group_sums($index,clock_pin) 0.0
}
foreach record $sequential_cells {
  lassign $record inst clocks internal
  set index $register_index($inst)
  set clock_pin_power [expr {$internal - [lindex [sta::instance_power $inst $scene] 0]}]
  if {$clock_pin_power < -1e-3 * $internal || $clock_pin_power > 1.001 * $internal} {
    error [format "power: %s has %.4e W of clock pin power against %.4e W internal" \
      [get_full_name $inst] $clock_pin_power $internal]
  }
  set group_sums($index,clock_pin) [expr {$group_sums($index,clock_pin) + $clock_pin_power}]
}

# Report
proc watts {values} {
  set fields {}
  foreach kind {internal switching leakage total} value $values {
    lappend fields [format {"%s": %.6e} $kind $value]
  }
  return "\{[join $fields {, }]\}"
}

set file [open $report w]
puts $file "\{"
puts $file [format {  "netlist": "%s", "spef": "%s", "saif": "%s", "sdc": "%s",} $netlist $spef $saif $sdc]
puts $file [format {  "clk_core_period": %.6f, "pins": %d, "annotated": %d, "coverage": %.6f,} \
  $core_period $pins $annotated $coverage]
puts $file "  \"groups\": \{"
set lines {}
foreach name $group_names {
  lappend lines [format {    "%s": %s} $name [watts $groups($name)]]
}
puts $file "[join $lines ,\n]\n  \},"
puts $file "  \"by_clock\": \["
set lines {}
foreach key [lsort [array names counts]] {
  lassign [split $key ,] group clocks
  set values {}
  foreach kind $names {
    lappend values $sums($group,$clocks,$kind)
  }
  lappend values [expr [join $values +]]
  lappend lines [format {    {"group": "%s", "clocks": "%s", "cells": %d, "power": %s}} \
    $group $clocks $counts($key) [watts $values]]
}
puts $file "[join $lines ,\n]\n  \],"
set lines {}
foreach master $macro_masters {
  lappend lines [format {"%s": %d} $master [llength [get_cells -quiet -filter "ref_name == $master" *]]]
}
puts $file "  \"macros\": \{[join $lines {, }]\},"
puts $file [format {  "macro_clock_pins": {"pins": %d, "internal": %.6e},} [llength $macro_clock_pins] $macro_clock_power]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
puts $file "  \"register_groups\": \{"
puts $file "    \"groups\": \["
set lines {}
for {set index 0} {$index < [llength $group_keys]} {incr index} {
  lassign [lindex $group_keys $index] module array entry clocks
  set values {}
  foreach kind {internal switching leakage} {
    lappend values $group_sums($index,$kind)
  }
  lappend values [expr [join $values +]]
  lappend lines [format {      {"module": %s, "array": %s, "entry": %s, "clocks": %s, "registers": %d, "clock_pin": %.6e, "power": %s, "toggles": {"registers": %d, "sum": %.6e, "max": %.6e}}} \
    [json_string $module] [json_string $array] [json_string $entry] [json_string $clocks] \
    $group_sums($index,registers) $group_sums($index,clock_pin) [watts $values] \
    $group_sums($index,toggled) $group_sums($index,toggles) $group_sums($index,toggles_max)]
}
puts $file "[join $lines ,\n]\n    \],"
puts $file "    \"leaves\": \["
set lines {}
foreach net_name [lsort [array names leaf_net]] {
  set shares {}
  dict for {index count} $leaf_registers($net_name) {
    lappend shares "\[$index, $count\]"
  }
  lappend lines [format {      {"net": %s, "driver": %s, "cell": %s, "group": %s, "clocks": %s, "sinks": %d, "registers": [%s], "power": %s}} \
    [json_string $net_name] [json_string $leaf_driver($net_name)] [json_string $leaf_cell($net_name)] \
    [json_string $leaf_group($net_name)] [json_string $leaf_clocks($net_name)] $leaf_sinks($net_name) \
    [join $shares {, }] [watts $leaf_power($net_name)]]
}
puts $file "[join $lines ,\n]\n    \]"
puts $file "  \}"
puts $file "\}"
close $file

puts [format "power: total %.3f mW (internal %.3f, switching %.3f, leakage %.3f), SRAM clock pins %.3f mW, in %s" \
  [expr {1e3 * [lindex $groups(total) 3]}] [expr {1e3 * [lindex $groups(total) 0]}] \
  [expr {1e3 * [lindex $groups(total) 1]}] [expr {1e3 * [lindex $groups(total) 2]}] \
  [expr {1e3 * $macro_clock_power}] $report]
