# Enable timing of the power-saving clock gates in one mode at one corner,
# on extracted wires after routing or on the global routes before. A report
# with no limit: it fails only where a gate's enable is not timed, as when
# case analysis holds an enable or test pin at 1 and stops the clock there.

source flow/settings.tcl

set corner $::env(CORNER)
set sdc $::env(SDC)
set stage $::env(STAGE)
set report_file $::env(REPORT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $flow_dir/$stage.odb
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
if {[info exists ::env(EXTRACT)]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer $clock_estimate_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  estimate_parasitics -global_routing
}

# Gates outside the clock controllers
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $clock_cells} {
    lappend gates [$inst getName]
  }
}
if {![llength $gates]} {
  error "gate_report: no power-saving clock gate in $stage"
}

set lines {}
lappend lines "Clock gate enables, $stage, [file tail $sdc], $corner_code($corner)"
lappend lines ""
lappend lines [format "%-40s %10s %10s  %s" gate "setup ps" "hold ps" "latest enable source"]
set worst_setup {}
set worst_hold {}
set untimed 0
foreach gate [lsort -dictionary $gates] {
  set pin [get_pins $gate/ENA]
  set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  set hold [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $setup] || ![llength $hold]} {
    lappend lines [format "%-40s %10s %10s" $gate untimed untimed]
    incr untimed
    continue
  }
  set setup_slack [expr {[get_property [lindex $setup 0] slack]}]
  set hold_slack [expr {[get_property [lindex $hold 0] slack]}]
  set source [get_full_name [get_property [lindex $setup 0] startpoint]]
  lappend lines [format "%-40s %10.1f %10.1f  %s" $gate $setup_slack $hold_slack $source]
  if {$worst_setup eq "" || $setup_slack < $worst_setup} {
    set worst_setup $setup_slack
  }
  if {$worst_hold eq "" || $hold_slack < $worst_hold} {
    set worst_hold $hold_slack
  }
}
lappend lines ""
if {$worst_setup ne ""} {
  lappend lines [format "worst setup %.1f ps, worst hold %.1f ps, %d of %d gates untimed" \
    $worst_setup $worst_hold $untimed [llength $gates]]
} else {
  lappend lines "no gate timed in this mode ($untimed of [llength $gates] untimed)"
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$untimed} {
  error "gate_report: $untimed of [llength $gates] gates untimed in [file tail $sdc] at $corner"
}
