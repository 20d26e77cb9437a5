# Picture of the cells that ECO 1 added, over the routed block

source flow/settings.tcl

set stage $::env(PICTURE_STAGE)
set picture $::env(PICTURE)
set except_file $::env(ECO1_EXCEPT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# New flops by register, from the frozen exceptions
set registers {}
set file [open $except_file]
while {[gets $file line] >= 0} {
  if {[string match *\\* $line]} {
    lappend registers $line
  }
}
close $file

# Highlight groups: new logic and buffers, new flops and lockup latch
set logic {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name]} {
    lappend logic $name
    continue
  }
  foreach pattern [concat $registers scan_lockup_0_0] {
    if {[string match $pattern $name]} {
      lappend flops $name
      break
    }
  }
}
puts "picture: [llength $logic] new logic cells, [llength $flops] new flops and latches"

gui::show {
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls Misc/Instances/Names visible false
  foreach name $logic {
    gui::highlight_inst $name 1
  }
  foreach name $flops {
    gui::highlight_inst $name 3
  }
  save_image -width 1200 $picture
  gui::hide
} false

puts "picture: $picture"
