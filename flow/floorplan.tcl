# Floorplan of the lre block

source flow/settings.tcl
read_kit
read_verilog $flow_dir/1_synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and macro area
# Every plain flop is counted at the size of its scan twin, because the scan
# stage swaps them before anything is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  regexp {^([A-Za-z0-9]+)(_.*)$} [$master getName] -> base suffix
  if {[dict exists $scan_swap $base]} {
    set twin [$db findMaster [dict get $scan_swap $base]$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline
# Core area A = (cells + macros) / utilization. With a margin m on every side
# and a die of width r*H, (r*H - 2m)(H - 2m) = A gives
# H = (m(r + 1) + sqrt(m^2 (r - 1)^2 + r A)) / r.
# The core height is then rounded to an even number of rows and the core
# width down to whole sites. The die keeps the ratio exactly.
# The outline was frozen with the RTL, from this formula on the frozen
# netlist (8,871 um2 of cells, 7,022 um2 of macros), so later netlists keep
# the die and report their own utilization against it.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
set r $aspect_ratio
set computed_height [expr {($m * ($r + 1) + sqrt($m * $m * ($r - 1) * ($r - 1) + $r * $core_target)) / $r}]
set die_height 148.5
set die_width 222.75
set row_pair [expr {2 * $row_height}]
set core_height [expr {round(($die_height - 2 * $m) / $row_pair) * $row_pair}]
set core_width [expr {floor(($die_width - 2 * $m) / $site_width) * $site_width}]
puts [format "floorplan: frozen die %.3f x %.3f um, the netlist alone would give a die %.3f um high" \
  $die_width $die_height $computed_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $track_script

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

# Macro lookup
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# Positions go on the site grid in x. In y they go on the M4 track pitch
# (0.048 um), so that the macro pins, 0.06 um above a multiple of 0.048 from
# the macro origin, meet the M4 tracks.
proc place_fixed {inst x y orientation} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Line buffer pairs
# The four buffers stand on the south edge of the core as two pairs. The
# left one of each pair is mirrored, so both pin edges face a shared channel
# that holds the staging and read capture flops. The backs of the two pairs
# are two halos apart, which leaves no rows between them.
set line_buffers [macros_of fakeram_256x128]
if {[llength $line_buffers] != 4} {
  error "floorplan: expected 4 fakeram_256x128, found [llength $line_buffers]"
}
set buffer_master [[lindex $line_buffers 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $buffer_width + $pair_channel}]

set x [expr {$m + $west_strip + $macro_halo}]
foreach {left right} $line_buffers {
  place_fixed $left $x $m MY
  place_fixed $right [expr {$x + $buffer_width + $pair_channel}] $m R0
  set x [expr {$x + $pair_width + 2 * $macro_halo}]
}
set macro_band_east [expr {$x - 2 * $macro_halo}]

# Order and in-flight tables
# They stand against the north edge at the two ends of the buffer span, pins
# facing each other across the capture and scheduler logic between them. The
# order table is at the west end, near the front end that feeds it, and the
# in-flight table at the east end, near the acknowledgements.
set tables [macros_of fakeram_256x64]
set order_table {}
set inflight_table {}
foreach inst $tables {
  if {[string match *order* [$inst getName]]} {
    set order_table $inst
  } elseif {[string match *inflight* [$inst getName]]} {
    set inflight_table $inst
  }
}
if {[llength $tables] != 2 || $order_table eq "" || $inflight_table eq ""} {
  error "floorplan: expected the order and in-flight tables as fakeram_256x64"
}
set table_master [$order_table getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set table_y [expr {$m + $core_height - $table_height}]
set passage [expr {$table_y - ($m + $buffer_height) - 2 * $macro_halo}]
if {$passage < 2 * $row_height} {
  error "floorplan: no rows left between the line buffers and the tables ($passage um)"
}
place_fixed $order_table [expr {$m + $west_strip + $macro_halo}] $table_y MY
place_fixed $inflight_table [expr {$macro_band_east - $table_width}] $table_y R0

set east_strip [expr {$m + $core_width - $macro_band_east - $macro_halo}]
puts [format "floorplan: west strip %.1f um, east strip %.1f um, passage %.1f um" $west_strip $east_strip $passage]

# Clock controllers
# Each OCC must sit within 10 um of its clock pin, so its cells are held in
# a 5 um square at the core edge beside the pin. With the core margin no
# cell of it is then more than about 9.7 um from the pin. clk_core enters
# the north edge above the northeast corner square, clk_net the middle of
# the east edge.
proc keep_near_pin {prefix x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $prefix]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "floorplan: %d cells of %s held in (%.1f, %.1f) to (%.1f, %.1f)" $members $prefix $x0 $y0 $x1 $y1]
}

set core_east [expr {$m + $core_width}]
set core_north [expr {$m + $core_height}]
set occ_reach 5.0
keep_near_pin u_occ_core [expr {$core_east - $occ_reach}] [expr {$core_north - $occ_reach}] $core_east $core_north
keep_near_pin u_occ_net [expr {$core_east - $occ_reach}] [expr {$die_height / 2 - $occ_reach / 2}] \
  $core_east [expr {$die_height / 2 + $occ_reach / 2}]

# Rows and taps
# Row pieces under the minimum width would get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Pins
source flow/pins.tcl

save_stage 2_floorplan
