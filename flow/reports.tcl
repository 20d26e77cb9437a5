# Stage reports shared by the back-end stages

# Cells, taps and macros over the core, in percent
proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set used [expr {$used + [$box getDX] * double([$box getDY])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# Share of SLVT among the standard cells, taps and fill aside, in percent
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# Instance count per library cell
proc cell_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

# Cells added or removed since an earlier count, one line per library cell
proc cell_changes {before after} {
  set lines {}
  foreach name [lsort [lsort -unique [concat [dict keys $before] [dict keys $after]]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : 0}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : 0}]
    if {$new != $old} {
      lappend lines [format "%-28s %7d %+7d" $name $new [expr {$new - $old}]]
    }
  }
  return $lines
}

# Worst slack, total negative slack and failing endpoints of one path
# group at one corner, for setup (max) or hold (min)
proc group_slack {group corner delay} {
  set worst [find_timing_paths -path_group $group -corner $corner -path_delay $delay -group_path_count 1]
  if {![llength $worst]} {
    return [list - - 0]
  }
  set failing [find_timing_paths -path_group $group -corner $corner -path_delay $delay \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $tns] [llength $failing]]
}

# Setup and hold per path group and corner, with the worst paths of each
proc timing_report {file title} {
  set report [open $file w]
  puts $report $title
  puts $report [format "utilization %.1f%% (cells, taps and macros over the core), SLVT %.1f%% of cells" \
    [utilization] [slvt_share]]
  puts $report ""
  puts $report [format "%-12s %-6s %10s %12s %8s %10s %12s %8s" group corner \
    "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  set groups {}
  foreach clock [get_clocks *] {
    lappend groups [get_name $clock]
  }
  foreach group $groups {
    foreach corner $::corners {
      lassign [group_slack $group $corner max] setup_wns setup_tns setup_failing
      lassign [group_slack $group $corner min] hold_wns hold_tns hold_failing
      puts $report [format "%-12s %-6s %10s %12s %8d %10s %12s %8d" [string map {" " _} $group] $corner \
        $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
    }
  }
  puts $report ""
  close $report
  foreach corner $::corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $file
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $file
  }
  report_checks -path_delay max -corner slow -fields {fanout cap slew} >> $file
  report_checks -path_delay min -corner fast -fields {fanout cap slew} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Whether a buffer is the last one between a port and logic
# Hold repair may resize a port buffer into a delay cell. Such a cell stays,
# so that every port keeps a buffer of its own.
proc port_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    return 1
  }
  if {[llength [$in_net getBTerms]]} {
    foreach iterm [$out_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"
          && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]
          && ![string match {HB*} [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  if {[llength [$out_net getBTerms]]} {
    foreach iterm [$in_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"
          && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]
          && ![string match {HB*} [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Hold delay cells that no check needs
# Repair puts delay cells in by the step of the cells, on the wire estimate
# of its stage, and a later stage can leave a chain with more hold slack
# than its margin. A delay cell goes again where every path through it keeps
# the margin without it: the worst hold slack at its output, over both
# corners, less its largest delay at the fast corner. The timer updates after
# each removal, so the next cell of a chain sees what is left. Removing a
# cell only shortens paths, so setup gains. Returns the count removed.
proc recover_hold_cells {margin} {
  set removed 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [port_buffer $inst]} {
      continue
    }
    set name [$inst getName]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      incr kept
      continue
    }
    set delay 0.0
    foreach edge {rise fall} {
      set step [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
      if {$step > $delay} {
        set delay $step
      }
    }
    # remove_buffers without an instance would strip every buffer
    set cell [get_cells -quiet $name]
    if {$slack - $delay >= $margin && [llength $cell] == 1} {
      remove_buffers $cell
      incr removed
    } else {
      incr kept
    }
  }
  puts [format "hold recovery: %d delay cells removed, %d kept, margin %.1f ps" $removed $kept $margin]
  return $removed
}

# Latest rising arrival of one clock at a register clock pin, in ps, or
# nothing where that clock does not reach it
proc clock_arrival {pin clock} {
  set latest {}
  foreach vertex [sta::Pin_vertices $pin] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) .*clock prop} [$path tag] -> name] && $name eq $clock} {
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  return $latest
}

# clk_core arrival at each west output flop, latest first, as pairs of
# arrival and database name
proc west_arrivals {} {
  set names [dict create]
  foreach name [west_output_flops] {
    dict set names [string map {\\ {}} $name] $name
  }
  set found {}
  foreach pin [all_registers -clock_pins] {
    regsub {/[^/]+$} [get_full_name $pin] {} name
    if {[dict exists $names $name]} {
      set arrival [clock_arrival $pin clk_core]
      if {$arrival ne ""} {
        lappend found [list $arrival [dict get $names $name]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

# Registers below each power-saving gate, traced through its tree buffers,
# as pairs of buffer count and clock pin names
proc gated_subtree {net} {
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [gated_subtree [$output getNet]] more below
          incr buffers $more
          lappend sinks {*}$below
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $buffers $sinks]
}

# Mean clk_core arrival of the registers behind the given gate clock pins,
# and of every other clk_core register
proc gated_and_ungated {gate_pins} {
  set gated [dict create]
  foreach pin $gate_pins {
    lassign [gated_subtree [[[$pin getInst] findITerm GCLK] getNet]] buffers below
    foreach name $below {
      dict set gated [string map {\\ {}} $name] 1
    }
  }
  set gated_sum 0.0
  set gated_count 0
  set ungated_sum 0.0
  set ungated_count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_occ_* $name] || [string match scan_lockup_* $name]} {
      continue
    }
    set arrival [clock_arrival $pin clk_core]
    if {$arrival eq ""} {
      continue
    }
    if {[dict exists $gated $name]} {
      set gated_sum [expr {$gated_sum + $arrival}]
      incr gated_count
    } else {
      set ungated_sum [expr {$ungated_sum + $arrival}]
      incr ungated_count
    }
  }
  if {!$gated_count || !$ungated_count} {
    error "cts: no clk_core arrival at the gated ($gated_count) or ungated ($ungated_count) registers"
  }
  return [list [expr {$gated_sum / $gated_count}] [expr {$ungated_sum / $ungated_count}]]
}
