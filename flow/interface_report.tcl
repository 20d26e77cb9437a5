# Worst setup and hold slack of each interface of the ECO layout, timed
# with a func mode's sign-off constraints at one corner, on extracted
# wires. A report with no limit: it fails only where it cannot time an
# interface.

source flow/settings.tcl

# One corner per session, as sign-off times them
set corner $::env(CORNER)
set report_file $::env(REPORT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib $libs($corner) {
  read_liberty $lib
}
set stage 12_eco
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $flow_dir/$stage.odb
set sdc constraints/lre_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Interfaces: edge, direction, ports
set interfaces {
  {west  in  {sn_valid sn_addr* sn_data* cm_ready}}
  {west  out {sn_ready cm_valid cm_region* cm_data*}}
  {east  in  {tx_tready rx_tvalid rx_tdata* rx_tkeep* rx_tlast}}
  {east  out {tx_tvalid tx_tdata* tx_tkeep* tx_tlast rx_tready}}
  {north in  {ring_in_valid ring_in_data* ring_node_id*}}
  {north out {ring_out_valid ring_out_data*}}
}

set code $corner_code($corner)
set lines {}
lappend lines "Interface timing of the ECO layout, func mode ($sdc), $code, extracted wires"
lappend lines ""
lappend lines [format "%-6s %-4s %-5s %9s  %s" edge dir check "slack ps" "worst path"]
set failed {}
foreach interface $interfaces {
  lassign $interface edge direction patterns
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      lappend failed "$edge $direction $check"
      continue
    }
    set path [lindex $paths 0]
    lappend lines [format "%-6s %-4s %-5s %+9.1f  %s -> %s" $edge $direction $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
if {[llength $failed]} {
  puts "interface report: FAIL, no path for [join $failed {, }]"
  exit 1
}
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
