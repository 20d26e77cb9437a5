# On-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% at every corner
foreach macro {fakeram_256x128 fakeram_256x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}
