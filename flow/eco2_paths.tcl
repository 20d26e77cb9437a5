# Setup and hold of the paths through ECO 2's spares, timed with a func
# mode's sign-off constraints at one corner, on extracted wires. A report
# with no limit of its own: it fails where it finds no such path.

source flow/settings.tcl

# One corner per session, as sign-off times them
set corner $::env(CORNER)
set sdc $::env(SDC)
set report_file $::env(REPORT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $flow_dir/$::env(STAGE).odb
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Outputs of the reconnected spares
set spares {}
set list [open $::env(SPARES)]
foreach line [split [read $list] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name master role
  lappend spares $name $role
}
close $list
set outputs {}
foreach {name role} $spares {
  foreach pin {Y QN} {
    if {[llength [get_pins -quiet $name/$pin]]} {
      lappend outputs $name/$pin
    }
  }
}
if {[llength $outputs] != [llength $spares] / 2} {
  error "eco paths: [llength $outputs] outputs found for [expr {[llength $spares] / 2}] spares"
}
set through [get_pins $outputs]

set code $corner_code($corner)
set report [open $report_file w]
puts $report "Paths through the spares of ECO 2, func mode ($sdc), $code, extracted wires\n"
puts $report [format "%-12s %-44s %9s" check endpoint "slack ps"]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} {
    close $report
    error "eco paths: no $check path through the spares"
  }
  foreach path [lsort -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] {
    puts $report [format "%-12s %-44s %9.1f" $check [get_full_name [get_property $path endpoint]] \
      [expr {[get_property $path slack] * 1.0}]]
  }
}

# Clock of the STATUS[3] flop beside its leaf's other sinks
set flop [lindex [dict filter [dict create {*}$spares] value status_flop] 0]
set clock_pin [get_pins $flop/CLK]
set leaf [get_nets -of_objects $clock_pin]
puts $report "\nClock arrival at the STATUS\[3\] flop and at the other sinks of [get_full_name $leaf], ps"
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
  puts $report [format "  %-44s %7.1f" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] * 1.0}]]
}
puts $report ""
close $report

report_checks -through $through -path_delay max -fields {fanout cap slew} >> $report_file
report_checks -through $through -path_delay min -fields {fanout cap slew} >> $report_file
report_checks -through [get_pins $flop/QN] -to [get_pins $flop/D] -path_delay min -fields {fanout cap slew} >> $report_file
