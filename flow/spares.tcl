# Spare-cell clusters, sourced by the power grid stage before it saves

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Cluster mix
# Each input is tied to the level with the lowest typical leakage in the
# kit's RVT Liberty, and the spare flop takes its clock from the tie-high
# cell. A flop with dont_touch on a clock net stops the tree builder, and a
# tied clock keeps it off every clock net.
set spare_mix {
  inv1    INVx1_ASAP7_75t_R   {* hi}
  inv2    INVx2_ASAP7_75t_R   {* hi}
  buf     BUFx2_ASAP7_75t_R   {* lo}
  nand2_0 NAND2x1_ASAP7_75t_R {* lo}
  nand2_1 NAND2x1_ASAP7_75t_R {* lo}
  nor2_0  NOR2x1_ASAP7_75t_R  {* hi}
  nor2_1  NOR2x1_ASAP7_75t_R  {* hi}
  aoi21   AOI21x1_ASAP7_75t_R {* hi}
  oai21   OAI21x1_ASAP7_75t_R {* lo}
  aoi22   AOI22x1_ASAP7_75t_R {* hi}
  oai22   OAI22x1_ASAP7_75t_R {* hi}
  xor2    XOR2x1_ASAP7_75t_R  {* hi}
  flop    SDFHx1_ASAP7_75t_R  {D lo * hi}
}
set tie_masters {hi TIEHIx1_ASAP7_75t_R lo TIELOx1_ASAP7_75t_R}
set cluster_size [expr {[llength $spare_mix] / 3 + 2}]

# Tile grid
# One cluster per tile, about 1% of the cells that release 1.4 is expected
# to place (57,494 in release 1.3.1, less about 7,000 hold multiplexers).
# The tiles keep the core's aspect ratio.
set expected_placed_cells 50500
set spare_share 0.01
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set clusters [expr {$spare_share * $expected_placed_cells / $cluster_size}]
set columns [expr {max(1, round(sqrt($clusters * $core_width / $core_height)))}]
set tile_rows [expr {max(1, round($clusters / $columns))}]
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $tile_rows}]
set reach [expr {min($tile_width, $tile_height) / 2}]
puts [format "spares: %d x %d tiles of %.2f x %.2f um for %.1f clusters of %d cells" \
  $columns $tile_rows $tile_width $tile_height $clusters $cluster_size]

# Keep-outs
# The hold reserve at the west edge, the west output flops' strip beside
# their pins (made by the scan stage, rebuilt here from the same settings)
# and each clock controller's region with a margin of 1 um.
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set keepouts [list [list $core_west $core_south [expr {$core_west + $hold_reserve_width}] \
  [expr {$core_south + $core_height}]]]
set low {}
set high {}
foreach bterm [$block getBTerms] {
  foreach pattern $west_output_ports {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
}
if {$low eq ""} {
  error "spares: no west output pins"
}
lappend keepouts [list [expr {$core_west + $hold_reserve_width}] [expr {$low / double($dbu) - $west_output_reach}] \
  [expr {$core_west + $hold_reserve_width + $west_output_depth}] [expr {$high / double($dbu) + $west_output_reach}]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - 1}] [expr {[$box yMin] / double($dbu) - 1}] \
      [expr {[$box xMax] / double($dbu) + 1}] [expr {[$box yMax] / double($dbu) + 1}]]
  }
}

# Occupied spans per row
# Taps and end caps are the only placed cells at this stage.
set site_dbu [expr {round($site_width * $dbu)}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set cluster_width 0
foreach {kind master pins} $spare_mix {
  incr cluster_width [[$db findMaster $master] getWidth]
}
foreach {level master} $tie_masters {
  incr cluster_width [[$db findMaster $master] getWidth]
}

set keepouts [lmap box $keepouts {lmap value $box {expr {round($value * $dbu)}}}]
set row_dbu [expr {round($row_height * $dbu)}]

proc span_free {y x0 x1} {
  global occupied keepouts row_dbu
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
  }
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y < $ky1 && $y + $row_dbu > $ky0} {
      return 0
    }
  }
  return 1
}

# Cluster places
# A cluster takes the free row span nearest its tile's centre, within half
# the tile's shorter side. Tiles that reach no row (over the backs of the
# line buffer pairs) get no cluster.
set reach_dbu [expr {round($reach * $dbu)}]
set places {}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {[$core xMin] + round(($column + 0.5) * $tile_width * $dbu)}]
    set centre_y [expr {[$core yMin] + round(($row + 0.5) * $tile_height * $dbu)}]
    set best {}
    foreach site_row [$block getRows] {
      set box [$site_row getBBox]
      set y [$box yMin]
      set dy [expr {$y + [$box dy] / 2 - $centre_y}]
      if {abs($dy) > $reach_dbu || [$box dx] < $cluster_width || ($best ne "" && abs($dy) >= [lindex $best 0])} {
        continue
      }
      set first [$box xMin]
      set last [expr {[$box xMax] - $cluster_width}]
      set start [expr {min(max($centre_x - $cluster_width / 2, $first), $last)}]
      set start [expr {$first + (($start - $first) / $site_dbu) * $site_dbu}]
      for {set step 0} {$step * $site_dbu <= $reach_dbu} {incr step} {
        set found {}
        foreach x [list [expr {$start - $step * $site_dbu}] [expr {$start + $step * $site_dbu}]] {
          if {$x >= $first && $x <= $last && [span_free $y $x [expr {$x + $cluster_width}]]} {
            lappend found $x
          }
        }
        if {[llength $found]} {
          break
        }
      }
      foreach x $found {
        set distance [expr {hypot($x + $cluster_width / 2 - $centre_x, $dy)}]
        if {$distance <= $reach_dbu && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $y [$site_row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      puts "spares: tile $row $column reaches no free row span"
      continue
    }
    lassign $best distance x y orientation
    dict lappend occupied $y [list $x [expr {$x + $cluster_width}]]
    lappend places [list $row $column $x $y $orientation $distance]
  }
}

# Clusters
# Cells stand side by side, the tie cells first. Every cell is fixed and
# dont_touch, and so are the tie nets, so that no repair, resizing or
# buffering touches them.
set moves {}
foreach place $places {
  lassign $place row column x y orientation distance
  set prefix spare_${row}_${column}
  set ties [dict create]
  foreach {level master} $tie_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie$level]
    set net [odb::dbNet_create $block ${prefix}_$level]
    [$inst findITerm [expr {$level eq "hi" ? "H" : "L"}]] connect $net
    dict set ties $level $net
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  foreach {kind master pins} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set level [expr {[dict exists $pins [$mterm getName]] ? [dict get $pins [$mterm getName]] : [dict get $pins *]}]
      $iterm connect [dict get $ties $level]
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  lappend moves $distance
}
global_connect

set spare_cells [expr {[llength $places] * $cluster_size}]
puts [format "spares: %d clusters, %d cells, %.2f um wide, largest move from a tile centre %.2f um" \
  [llength $places] $spare_cells [expr {$cluster_width / double($dbu)}] \
  [expr {[tcl::mathfunc::max 0 {*}$moves] / double($dbu)}]]
