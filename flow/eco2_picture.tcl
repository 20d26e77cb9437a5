# Picture of ECO 2's spares and new nets over the register block

source flow/settings.tcl

set stage $::env(PICTURE_STAGE)
set picture $::env(PICTURE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

# Only the change's own wires are drawn
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![string match eco2_* [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Reconnected spares from the stage's list, and the area around them
set gates {}
set flops {}
set list [open $::env(SPARES)]
while {[gets $list line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name master role
  if {$role eq "status_flop"} {
    lappend flops $name
  } else {
    lappend gates $name
  }
}
close $list
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach name [concat $gates $flops] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [expr {12 * $dbu}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
set area [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
puts "picture: [llength $gates] gates and [llength $flops] flop, area $area um"

gui::show {
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls Misc/Instances/Names visible false
  foreach name $gates {
    gui::highlight_inst $name 1
  }
  foreach name $flops {
    gui::highlight_inst $name 3
  }
  save_image -area $area -width 1200 $picture
  gui::hide
} false

puts "picture: $picture"
