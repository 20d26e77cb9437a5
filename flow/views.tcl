# Abstract and netlists of the lre block for the top

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(VIEWS_SOURCE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Netlists
# The plain netlist leaves out taps and fill, which have no logic. The
# power-aware one for the top's LVS keeps the taps, whose subcircuit in the
# kit's CDL has VDD and VSS, and leaves out the fill, which the CDL does not
# define and which holds no device.
set tap_cells [list $tap_master]
write_verilog -remove_cells [concat $tap_cells $fill_cells] $views_dir/lre.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/lre_pwr.v

# Abstract from the tool
# Occupied layers are blocked whole, and the supply straps on M8 and M9
# come out as the VDD and VSS pins.
set raw_lef $views_dir/work/lre_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set file [open $raw_lef]
set raw [read $file]
close $file

set obs_start [string first "\n  OBS\n" $raw]
set macro_end [string first "\nEND $design\n" $raw]
if {$obs_start < 0 || $macro_end < 0} {
  error "views: no OBS section or macro end in $raw_lef"
}
foreach name {VDD VSS} {
  if {[string first "  PIN $name\n" $raw] < 0} {
    error "views: the abstract has no $name pin"
  }
}

# Pin windows
# Each signal pin on M1..M7 cuts a window out of its layer's obstruction, as
# deep as the deepest pin of that layer and one spacing wider than the pin
# on either side, so the top can reach the pin from outside the outline.
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set windows [dict create]
set depth [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < 1 || $level > $top_level} {
        continue
      }
      set name [$layer getName]
      set space [$layer getSpacing]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 == $die_x0} {
        set edge west
        set reach [expr {$x1 - $die_x0}]
        set span [list [expr {$y0 - $space}] [expr {$y1 + $space}]]
      } elseif {$x1 == $die_x1} {
        set edge east
        set reach [expr {$die_x1 - $x0}]
        set span [list [expr {$y0 - $space}] [expr {$y1 + $space}]]
      } elseif {$y1 == $die_y1} {
        set edge north
        set reach [expr {$die_y1 - $y0}]
        set span [list [expr {$x0 - $space}] [expr {$x1 + $space}]]
      } elseif {$y0 == $die_y0} {
        set edge south
        set reach [expr {$y1 - $die_y0}]
        set span [list [expr {$x0 - $space}] [expr {$x1 + $space}]]
      } else {
        error "views: pin [$bterm getName] on $name does not touch the outline"
      }
      dict lappend windows $name,$edge $span
      if {![dict exists $depth $name] || [dict get $depth $name] < $reach} {
        dict set depth $name $reach
      }
    }
  }
}

# Stretches of the interval from low to high that no window covers
proc free_spans {low high spans} {
  set free {}
  set from $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start > $from} {
      lappend free [list $from [expr {min($start, $high)}]]
    }
    set from [expr {max($from, $end)}]
  }
  if {$from < $high} {
    lappend free [list $from $high]
  }
  return $free
}

proc lef_rect {x0 y0 x1 y1} {
  global dbu
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Obstructions
# M1..M7 are blocked over the outline but for the pin windows. A layer
# without pins is one rectangle. On a layer with pins the windows lie in a
# band along the edges, which is blocked between them. M8 and M9 carry only
# the supply pins, so they get no obstruction and the top may route between
# the straps.
set obs [list "  OBS"]
for {set level 1} {$level <= $top_level} {incr level} {
  set name [[$tech findRoutingLayer $level] getName]
  lappend obs "    LAYER $name ;"
  if {![dict exists $depth $name]} {
    lappend obs [lef_rect $die_x0 $die_y0 $die_x1 $die_y1]
    continue
  }
  set band [dict get $depth $name]
  set inner_x0 [expr {$die_x0 + $band}]
  set inner_y0 [expr {$die_y0 + $band}]
  set inner_x1 [expr {$die_x1 - $band}]
  set inner_y1 [expr {$die_y1 - $band}]
  lappend obs [lef_rect $inner_x0 $inner_y0 $inner_x1 $inner_y1]
  foreach edge {west east north south} {
    set spans {}
    if {[dict exists $windows $name,$edge]} {
      set spans [dict get $windows $name,$edge]
    }
    switch $edge {
      west {
        foreach free [free_spans $die_y0 $die_y1 $spans] {
          lappend obs [lef_rect $die_x0 [lindex $free 0] $inner_x0 [lindex $free 1]]
        }
      }
      east {
        foreach free [free_spans $die_y0 $die_y1 $spans] {
          lappend obs [lef_rect $inner_x1 [lindex $free 0] $die_x1 [lindex $free 1]]
        }
      }
      north {
        foreach free [free_spans $inner_x0 $inner_x1 $spans] {
          lappend obs [lef_rect [lindex $free 0] $inner_y1 [lindex $free 1] $die_y1]
        }
      }
      south {
        foreach free [free_spans $inner_x0 $inner_x1 $spans] {
          lappend obs [lef_rect [lindex $free 0] $die_y0 [lindex $free 1] $inner_y0]
        }
      }
    }
  }
}
lappend obs "  END"

# Final abstract
# The tool's own first line gives way to ours, and the block may be placed
# mirrored about the x axis, as the integration notes allow.
set body [string range $raw 0 $obs_start]
if {[string index $body 0] eq "#"} {
  set body [string range $body [expr {[string first "\n" $body] + 1}] end]
}
if {![regsub -line {^(  SIZE .*)$} $body "\\1\n  SYMMETRY X ;" body]} {
  error "views: no SIZE line in $raw_lef"
}
set file [open $views_dir/lre.lef w]
puts $file "# Written by make views (flow/views.tcl) from the routed database"
puts -nonewline $file $body
puts $file [join $obs "\n"]
puts -nonewline $file [string range $raw $macro_end+1 end]
close $file
puts "views: lre.lef, lre.v and lre_pwr.v written"
