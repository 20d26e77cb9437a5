# Layout picture from a stage's DEF, drawn by OpenROAD with QT_QPA_PLATFORM=offscreen

source flow/settings.tcl

set stage 7_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set picture $flow_dir/$stage.png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

# The supply straps would hide the cells, so this picture leaves them out
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 0.25 $picture
puts "picture: $picture"
