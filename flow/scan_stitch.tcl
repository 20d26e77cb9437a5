# Scan chains stitched by location after the first global placement

source flow/settings.tcl
read_kit
read_db $flow_dir/5_gpl.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc base_of {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
  return $base
}

proc is_sequential {base} {
  foreach pattern {DFF* SDF* DLL* DHL* ASYNC*} {
    if {[string match $pattern $base]} {
      return 1
    }
  }
  return 0
}

# Clock ports behind a net
# Walks back through combinational cells and through the clock pin of clock
# gates. A register ends the walk.
proc clock_sources {net} {
  global source_cache
  if {[info exists source_cache($net)]} {
    return $source_cache($net)
  }
  set source_cache($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set base [base_of $inst]
    if {[string match ICG* $base]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[is_sequential $base]} {
      continue
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      set source [$input getNet]
      if {$source ne "NULL"} {
        lappend found {*}[clock_sources $source]
      }
    }
  }
  set found [lsort -unique $found]
  set source_cache($net) $found
  return $found
}

# Domain of a register, which is its functional clock or else scan_clk
set domain_order {clk_core clk_net clk_cfg scan_clk}
proc domain_of {inst} {
  set sources [clock_sources [[$inst findITerm CLK] getNet]]
  foreach clock $::domain_order {
    if {$clock in $sources} {
      return $clock
    }
  }
  return none
}

# First stage of a synchronizer
# That is the first flop of a sync_2ff, or a flop whose D comes from a
# register of another domain through buffers and inverters only.
proc first_stage {inst domain} {
  if {[string match *.meta* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set base [base_of $source]
    if {[is_sequential $base]} {
      return [expr {[domain_of $source] ne $domain}]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $base]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Source of a crossing
# A register whose output reaches, through logic alone, a register of
# another domain. Sign-off's crossing check takes every load of such a
# register as part of the crossing, so a scan output behind it fails there.
# A search that grows past its bound counts as a source.
proc crossing_source {inst domain} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  array set seen {}
  set visited 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    if {[incr visited] > 2000} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set base [base_of $load]
      if {[is_sequential $base]} {
        if {[domain_of $load] ne $domain} {
          return 1
        }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}

# A chain's last flop drives its scan output in every mode
proc fit_for_tail {item} {
  lassign $item inst domain
  return [expr {![first_stage $inst $domain] && ![crossing_source $inst $domain]}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Power-saving gate in front of a flop, or nothing
proc gate_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set source [$driver getInst]
  if {[string match ICG* [base_of $source]] && [$source getName] ni $::clock_cells} {
    return [$source getName]
  }
  return {}
}

# Scan flops by domain
# The spare flops stay out of the chains. Their clock and scan pins are
# tied, and a metal-only change connects them where it needs them. The
# flops behind each power-saving gate form a group of their own.
set flop_count 0
foreach domain [concat $domain_order none] {
  set flops($domain) {}
}
set gated_groups {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [base_of $inst]] && ![string match spare_* [$inst getName]]} {
    set domain [domain_of $inst]
    set item [concat [list $inst $domain] [center_of $inst]]
    set gate [gate_of $inst]
    if {$gate eq ""} {
      lappend flops($domain) $item
    } else {
      if {$gate ni $gated_groups} {
        lappend gated_groups $gate
        set flops($gate) {}
      }
      lappend flops($gate) $item
    }
    incr flop_count
  }
}
set gated_groups [lsort -dictionary $gated_groups]
foreach gate $gated_groups {
  puts "scan: [llength $flops($gate)] flops behind $gate"
}
set chain_length [expr {$flop_count / $scan_chains}]
set longer_chains [expr {$flop_count % $scan_chains}]
foreach domain [concat $domain_order none] {
  puts "scan: [llength $flops($domain)] flops on $domain"
}

# Shift order
# Each domain is cut into vertical strips about one chain wide, and the
# strips are walked up and down in turn. The domains follow one another,
# so a chain changes domain only where one domain ends. The core domain
# stands between the other two, because the constraints bound only the
# core-net and core-cfg crossings. Strips run from east to west, so the
# chains leave the net strip into the nearest core strip.
#
# The flops behind one power-saving gate are walked as a group, ahead of
# the core domain's ungated flops. The twelve TX crossing entries share
# their bit positions, so a walk over all of them by location would pass
# from gate to gate at almost every link, and each such link would need
# hold delay for the skew between two gated subtrees. A group's walk uses
# strips about two flop pitches wide (sqrt(count) / 2 of them for a group
# spread evenly over its area), so that its links stay short.
set chain_order [concat clk_net $gated_groups clk_core clk_cfg scan_clk none]
set order {}
foreach domain $chain_order {
  set members [lsort -integer -decreasing -index 2 $flops($domain)]
  set count [llength $members]
  if {!$count} {
    continue
  }
  set strips [expr {max(1, round($count / double($chain_length)))}]
  if {$domain in $gated_groups} {
    set strips [expr {max(1, round(sqrt($count) / 2))}]
  }
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set column [lsort -integer -index 3 [lrange $members $first $last]]
    if {$strip % 2} {
      set column [lreverse $column]
    }
    lappend order {*}$column
  }
}

# Chains
# Lengths differ by one flop at most. A chain never ends on the first stage
# of a synchronizer or on the source of a crossing, either of which would
# put the crossing on a scan output.
set chains {}
set next 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$chain_length + ($chain < $longer_chains)}]
  set members [lrange $order $next [expr {$next + $length - 1}]]
  incr next $length
  set end [expr {$length - 1}]
  set last [lindex $members $end]
  if {![fit_for_tail $last]} {
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
      set candidate [lindex $members $k]
      if {[fit_for_tail $candidate]} {
        lset members $k $last
        lset members $end $candidate
        break
      }
    }
  }
  lappend chains $members
}

# Scan ports
# Synthesis may have put a buffer on a scan port. The chain then starts
# behind the input buffer, and the output buffer takes the last flop in
# place of the tie cell that held the port low in the RTL.
proc scan_input_net {bterm chain} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_in_$chain]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [base_of [[lindex $loads 0] getInst]]]} {
    set buffer_output [[[lindex $loads 0] getInst] findITerm Y]
    set net [$buffer_output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] scan_in_buffered_$chain]
      $buffer_output connect $net
    }
  }
  return $net
}

proc connect_scan_output {bterm net} {
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [base_of [$driver getInst]]]} {
      set buffer_input [[$driver getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $net
      return
    }
    $bterm disconnect
  }
  $bterm connect $net
}

# Stitching
# SDFH has only QN, so every flop inverts the shifted bit. A lockup latch,
# clocked like the flop before it, goes where the chain changes domain.
set lockup_master [$db findMaster $lockup_cell]
set chain_file [open $flow_dir/6_stitch.chains w]
puts $chain_file "# chain index, ports, flops, lockup latches, inversions from scan_in to scan_out"
puts $chain_file "# element: chain, shift position, instance, kind, clock domain, inversions from scan_in"
set lockups 0
set removed_ties 0
set chain 0
foreach members $chains {
  set previous_net [scan_input_net [$block findBTerm "scan_in\[$chain\]"] $chain]
  set previous {}
  set elements {}
  set position 0
  set chain_lockups 0
  foreach member $members {
    lassign $member inst domain x y
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$chain_lockups]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${chain_lockups}_q]
      set source [lindex $previous 0]
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation [lindex $previous 2] [lindex $previous 3]
      $latch setPlacementStatus PLACED
      lappend elements [list [$latch getName] lockup [lindex $previous 1] [expr {$position % 2}]]
      set previous_net $latch_net
      incr chain_lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    lappend elements [list [$inst getName] flop $domain [expr {$position % 2}]]
    incr position
    set previous $member
  }

  connect_scan_output [$block findBTerm "scan_out\[$chain\]"] $previous_net

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $position lockups $chain_lockups inversions [expr {$position % 2}]"
  set index 0
  foreach element $elements {
    puts $chain_file "$chain $index [join $element { }]"
    incr index
  }
  puts [format "scan: chain %2d  %5d flops  %d lockup latches  %s to %s" $chain $position $chain_lockups \
    [lindex $members 0 1] [lindex $members end 1]]
  incr lockups $chain_lockups
  incr chain
}
close $chain_file

# Tie cells that only held the scan outputs low
foreach inst [$block getInsts] {
  if {![string match TIE* [base_of $inst]]} {
    continue
  }
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr removed_ties
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
puts "scan: $flop_count flops in $scan_chains chains of $chain_length to [expr {$chain_length + ($longer_chains > 0)}], $lockups lockup latches, $removed_ties tie cells removed"

# Scan enable tree
# Sinks are split by location into groups of at most the fanout, each group
# gets a buffer at its centre, and the buffers are grouped again until the
# port can drive what is left.
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lsort -integer -index 1 $items]
  set ys [lsort -integer -index 2 $items]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_by_location [lrange $sorted $half end] $size]]
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set buffer_master [$db findMaster $scan_enable_buffer]
set sinks {}
foreach iterm [$scan_enable_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [base_of $inst]]} {
    lappend sinks [concat [list $iterm] [center_of $inst]]
  }
}
set level 0
set buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
  set drivers {}
  set index 0
  foreach group [split_by_location $sinks $scan_enable_fanout] {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan: scan enable level $level, $index buffers"
  incr buffers $index
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $scan_enable_net
}
global_connect

save_stage 6_stitch
