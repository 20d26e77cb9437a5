# Pin placement from the port list, sourced by the floorplan

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
}
set placed_ports {}

# Ports of the given names in that order, each bus in ascending bit order
proc ports_in_order {names} {
  set ordered {}
  foreach name $names {
    if {$name in $::port_names} {
      lappend ordered $name
      continue
    }
    set bits {}
    foreach port $::port_names {
      if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
        lappend bits [list $index $port]
      }
    }
    if {![llength $bits]} {
      error "pins: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# Spread ports evenly from one point of an edge to another, alternating
# between the edge's two layers. The pin moves to the nearest free track.
proc spread_pins {edge names from to} {
  set ports [ports_in_order $names]
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set layers $::pin_layers($edge)
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$from + ($i + 0.5) * $step}]
    place_edge_pin $edge [lindex $ports $i] [lindex $layers [expr {$i % 2}]] $position
  }
}

proc place_edge_pin {edge port layer position} {
  switch $edge {
    west  { set location [list 0 $position] }
    east  { set location [list $::die_width $position] }
    north { set location [list $position $::die_height] }
    south { set location [list $position 0] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  lappend ::placed_ports $port
}

set top [expr {$die_height - $pin_end_clearance}]
set right [expr {$die_width - $pin_end_clearance}]
set middle [expr {$die_height / 2}]

# West edge, commit channel above the snoop channel
spread_pins west {cm_valid cm_ready cm_region cm_data sn_valid sn_ready sn_addr sn_data} \
  $top $pin_end_clearance

# East edge, TX above clk_net and RX below it
set clock_gap 1.0
place_edge_pin east clk_net M6 $middle
spread_pins east {tx_tvalid tx_tready tx_tlast tx_tkeep tx_tdata} $top [expr {$middle + $clock_gap}]
spread_pins east {rx_tvalid rx_tready rx_tlast rx_tkeep rx_tdata} [expr {$middle - $clock_gap}] \
  $pin_end_clearance

# North edge, ring pins in the middle with clk_cfg beside them, and clk_core
# at the northeast corner above the region of its clock controller
set ring_ports {ring_in_valid ring_in_data ring_node_id ring_out_valid ring_out_data}
set ring_pitch 0.96
set ring_span [expr {[llength [ports_in_order $ring_ports]] * $ring_pitch}]
set ring_start [expr {($die_width - $ring_span) / 2}]
spread_pins north $ring_ports $ring_start [expr {$ring_start + $ring_span}]
place_edge_pin north clk_cfg M7 [expr {$ring_start + $ring_span + $ring_pitch}]
place_edge_pin north clk_core M7 [expr {$core_east - $occ_reach / 2}]

# South edge, scan inputs and resets below the front end, and test controls
# and scan outputs below the net strip, clear of the line buffers
set west_end [expr {$core_margin + $west_strip}]
set east_start [expr {$macro_band_east + $macro_halo}]
spread_pins south {scan_in rst_core_n rst_net_n rst_cfg_n} $pin_end_clearance $west_end
spread_pins south {test_mode scan_en occ_capture occ_core_en occ_net_en scan_clk scan_out} \
  $east_start $right

# Every port placed once
set missing {}
foreach port $port_names {
  if {$port ni $placed_ports} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "pins: ports without a place: $missing"
}
puts "pins: [llength $placed_ports] placed"
