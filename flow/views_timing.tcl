# Liberty model and SPEF of the lre block at one corner, in one mode

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set code [string tolower $corner_code($corner)]

# Func models keep the plain names. A test mode's model has its own library
# name, because the top may load it beside the func pair.
set mode func
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
}
set model lre_$code
if {$mode ne "func"} {
  set model lre_${mode}_$code
}

# One corner per session, because with several loaded the fast model takes
# the slow corner's clock-to-output delays
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $::env(VIEWS_SOURCE)

# Mode constraints without driving cells, since the model would otherwise
# count the clock port's driver into every arc and the top counts its own
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source $rc_script

# Parasitics
# The kit has one set of extraction rules, so both corners take the same
# resistance and capacitance. The model is timed on the SPEF as written,
# which is the delivered one for the func pair and a work copy otherwise.
set spef $views_dir/lre_$code.spef
if {[info exists ::env(VIEWS_SPEF)]} {
  set spef $::env(VIEWS_SPEF)
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Model
set raw_lib $views_dir/work/${model}_raw.lib
write_timing_model -library_name $model -cell_name $design $raw_lib
set file [open $raw_lib]
set raw [read $file]
close $file

# Leakage of the whole block at this corner, in the library's pW, which the
# model leaves out
if {![regexp {leakage_power_unit : 1pW;} $raw]} {
  error "views: $raw_lib does not count leakage in pW"
}
set leakage [expr {[lindex [sta::design_power [sta::cmd_corner]] 2] * 1e12}]
set cell_start [string first "cell (\"$design\") \{\n" $raw]
if {$cell_start < 0} {
  error "views: no cell $design in $raw_lib"
}
set area_at [string first "    area : " $raw $cell_start]
set area_end [string first "\n" $raw $area_at]
if {$area_at < 0} {
  error "views: no area in $raw_lib"
}

# The top places the whole outline, so the model's area is the die's rather
# than the sum of the cells
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set outline [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
set raw [string replace $raw $area_at $area_end [format "    area : %.3f;\n    cell_leakage_power : %.1f;\n" $outline $leakage]]

# The tool's own first line gives way to ours
if {[string range $raw 0 1] eq "/*"} {
  set raw [string range $raw [expr {[string first "\n" $raw] + 1}] end]
}
set file [open $views_dir/$model.lib w]
puts $file "/* Written by make views (flow/views_timing.tcl) at $corner_code($corner), $mode mode, from the routed database */"
puts -nonewline $file $raw
close $file
puts [format "views: %s.lib written from %s, leakage %.3f uW" $model [file tail $spef] [expr {$leakage * 1e-6}]]
