# Kit cell inside a clock wrapper, such as u_occ_core/u_scan_gate/u_icg.
# Flat netlists join the levels with a dot and hierarchical ones with a
# slash, so both spellings are tried. A missing cell is an error, because
# the mode would then time two clocks through every register behind it.
proc clock_cell {path} {
  foreach name [list [string map {/ .} $path] $path] {
    set cells [get_cells -quiet $name]
    if {[llength $cells] > 0} {
      return $cells
    }
  }
  error "no clock cell $path in the netlist"
}
