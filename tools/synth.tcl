# Synthesis of the lre block at the slow corner

set out_dir $env(FLOW_DIR)/1_synth
file mkdir $out_dir
set_thread_count $env(THREADS)

# Libraries
# The first file sets the time unit (ps), so the macros, which are in ns, come last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/fakeram_256x128.lef \
               $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Cells kept out
# Every flop must have a scan twin with the same QN output, which the layout
# swaps in after the floorplan. DFFHQx4 and DFFLQx4 have none. Latches and
# scan flops belong to the scan stitching alone. The small xp cells stay
# barred as on the stock platform.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7*
  DHLx* DLLx* SDF* ICG*
}

# Registers
# Keep every register of the RTL, also constant and equal ones, and store
# the true value, so that the sign-off RTL check and the equivalence
# checker can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# The TX crossing keeps its 12 lines in flops, above the default limit of 4096 bits.
set_memory_limit 16384
read_rtl -top $env(SYNTH_TOP) -parameter N_REGIONS=$env(N_REGIONS) $env(SYNTH_FILES)
link_design

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock and test cells
# The clock gates, muxes and OR cells of the clock controllers are placed by
# hand in the RTL, and the constraints and floorplan find them by name.
set kit_cells [get_cells -quiet -hierarchical {*u_icg *u_or *u_mux *u_select_inv *u_version/u_tie_*}]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

synthesize -stages $out_dir/stages

# Netlist
write_netlist $out_dir/lre.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types > $out_dir/electrical.rpt

# Cell counts
# Counted as the sign-off size check counts them: macros aside, and
# logic_cells also without buffers and tie cells.
set cells 0
set buffers 0
set ties 0
set macros 0
set registers 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  incr cells
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match TIE* $master]} {
    incr ties
  }
  if {[string match *DFF* $master]} {
    incr registers
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set counts [open $out_dir/counts.txt w]
puts $counts "n_regions $env(N_REGIONS)"
puts $counts "synth_cells $cells"
puts $counts "logic_cells [expr {$cells - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
puts $counts "registers $registers"
puts $counts "slvt_cells $slvt"
puts $counts "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $counts "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $counts
