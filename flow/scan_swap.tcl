# Scan flop swap

source flow/settings.tcl
read_kit
read_db $flow_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set west_flops [west_output_flops]
puts "scan: [llength $west_flops] west output flops take $west_output_flop"

# Swap
# The kit's scan flop has extra pins, so the instance is made again under
# its own name with the same nets. Until the chains are stitched, SI takes
# the flop's own QN, which keeps the placer from pulling flops together.
set swapped 0
set kept {}
set loop_nets 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $scan_swap $base] || [excluded $name]} {
    if {[string match {D[FHL][FL]*} $base] || [string match ASYNC* $base]} {
      lappend kept $name
    }
    continue
  }

  set twin [$db findMaster [dict get $scan_swap $base]$suffix]
  if {$name in $west_flops} {
    set twin [$db findMaster $west_output_flop]
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  if {![dict exists $connections QN]} {
    set loop [odb::dbNet_create $block scan_loop_$loop_nets]
    incr loop_nets
    [$scan_flop findITerm QN] connect $loop
    dict set connections QN $loop
  }
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect

# Flops left plain
set unexpected {}
foreach name $kept {
  if {![excluded $name]} {
    lappend unexpected $name
  }
}
puts "scan: $swapped flops swapped, [llength $kept] left plain, [llength $unexpected] of them outside the clocking and reset logic"
if {[llength $unexpected]} {
  puts "scan: no scan twin for [lrange $unexpected 0 19]"
}

# West output flops at the west edge
# The strip spans the west output pins and a little more, and starts east of
# the hold reserve, which the input delay cells take.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set low {}
set high {}
foreach bterm [$block getBTerms] {
  foreach pattern $west_output_ports {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {$low eq "" || [$box yMin] < $low} {
        set low [$box yMin]
      }
      if {$high eq "" || [$box yMax] > $high} {
        set high [$box yMax]
      }
    }
  }
}
set reach [expr {round($west_output_reach * $dbu)}]
set x0 [expr {[$core xMin] + round($hold_reserve_width * $dbu)}]
set x1 [expr {$x0 + round($west_output_depth * $dbu)}]
set y0 [expr {max([$core yMin], $low - $reach)}]
set y1 [expr {min([$core yMax], $high + $reach)}]
set region [odb::dbRegion_create $block west_outputs]
odb::dbBox_create $region $x0 $y0 $x1 $y1
foreach name [west_output_flops 1] {
  $region addInst [$block findInst $name]
}
puts [format "scan: west output flops held in (%.1f, %.1f) to (%.1f, %.1f)" [expr {$x0 / double($dbu)}] \
  [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

save_stage 4_scan
