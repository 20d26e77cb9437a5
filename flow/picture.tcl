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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Picture size
# The README shows the picture 480 pixels wide. It is drawn at 2.5 times
# that, because the viewer leaves out every cell less than a pixel tall,
# and a row is only half a pixel at 480. The port labels stand outside the
# die, where they do not cover the cells. At the north and south edges the
# clock pins take the row next to the edge and the port groups the next.
set picture_width 1200
set label_size 17
set pin_clearance 4.0
set label_row 6.0
set side_margin 27.0
set end_margin [expr {$pin_clearance + 2 * $label_row}]
set area [list [expr {-$side_margin}] [expr {-$end_margin}] \
  [expr {$die_width + $side_margin}] [expr {$die_height + $end_margin}]]
set scale [expr {$picture_width / ($die_width + 2 * $side_margin)}]
set line_height [expr {1.4 * $label_size / $scale}]

# Signal routing
# At README size the routing hides the placement, so the picture keeps the
# nets and their pins but drops their wires from the database it has read.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# One word a line, centred on the given height, and a hyphenated word
# broken after its hyphen
proc stacked_label {x y text color anchor} {
  global label_size line_height
  set words [split [string map {"-" "- "} $text]]
  set y [expr {$y + ([llength $words] - 1) * $line_height / 2}]
  foreach word $words {
    add_label -position [list $x $y] -anchor $anchor -color $color -size $label_size $word
    set y [expr {$y - $line_height}]
  }
}

# A label outside the die at the mean position of the given ports along
# their edge, in the given row at the north and south edges
proc edge_label {patterns text color row} {
  global block die die_width die_height pin_clearance label_row label_size
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lassign [centre $box] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "picture: no port matches $patterns"
  }
  set x [expr {$x_sum / $count}]
  set y [expr {$y_sum / $count}]

  if {[$box xMin] <= [$die xMin]} {
    stacked_label [expr {-$pin_clearance}] $y $text $color "right center"
    return
  }
  if {[$box xMax] >= [$die xMax]} {
    stacked_label [expr {$die_width + $pin_clearance}] $y $text $color "left center"
    return
  }

  set offset [expr {$pin_clearance + $row * $label_row}]
  if {[$box yMax] >= [$die yMax]} {
    set y [expr {$die_height + $offset}]
    set side bottom
  } else {
    set y [expr {-$offset}]
    set side top
  }
  if {$x > $die_width - 20.0} {
    set anchor "$side right"
  } elseif {$x < 20.0} {
    set anchor "$side left"
  } else {
    set anchor "$side center"
  }
  add_label -position [list $x $y] -anchor $anchor -color $color -size $label_size $text
}

# Labels are drawn only in a GUI session, so the picture is saved from an
# offscreen one, with the supply straps and fill hidden.
gui::show {
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls Misc/Instances/Names visible false

  # Macros by role
  # The wrapper instance names the role, so the labels follow the RTL
  # rather than the macro positions.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set wrapper [lindex [split [$inst getName] .] 0]
    if {[regexp {^u_linebuf_([0-9]+)$} $wrapper -> index]} {
      set role "line buffer $index"
    } elseif {$wrapper eq "u_order_table"} {
      set role "order table"
    } elseif {$wrapper eq "u_inflight_table"} {
      set role "in-flight table"
    } else {
      set role $wrapper
    }
    gui::highlight_inst [$inst getName] 0
    lassign [centre [$inst getBBox]] x y
    stacked_label $x $y $role black center
  }

  # Clock pins and port groups
  foreach port $clock_ports {
    edge_label $port $port yellow 0
  }
  edge_label {sn_* cm_*} "snoop commit" white 1
  edge_label {tx_*} "MAC TX" white 1
  edge_label {rx_*} "MAC RX" white 1
  edge_label {ring_*} "ring" white 1
  edge_label {scan_in* rst_*} "scan in, resets" white 1
  edge_label {test_mode scan_en occ_* scan_out*} "test, scan out" white 1

  save_image -area $area -width $picture_width $picture
  gui::hide
} false

puts "picture: $picture"
