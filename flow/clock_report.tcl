# Insertion delay and skew of each clock tree at one corner

source flow/settings.tcl
source flow/reports.tcl

# One corner per session, because the timer keeps the arrivals of the first
# corner alone at each pin
set stage $::env(STAGE)
set corner $::env(CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
if {[info exists ::env(EXTRACT)]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}

# Rising arrival at every register and macro clock pin, late, derates
# included. Arrivals of a clock as data, such as scan_clk through the
# select pin of the test clock mux, are left out. The OCC flops run on the
# port clock in front of the OCC gates, the lockup latches are open while
# the clock is low, and registers on the falling edge see the rising edge
# half a period late. All three are listed apart from the tree sinks.
set west_flops {}
foreach name [west_output_flops] {
  lappend west_flops [string map {\\ {}} $name]
}
set sinks [all_registers -clock_pins]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [$inst getName]/$macro_clock_pin
  }
}
foreach pin [get_pins $macro_pins] {
  if {$pin ni $sinks} {
    lappend sinks $pin
  }
}
set core_arrival [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  set kind registers
  if {[string match u_occ_* $name]} {
    set kind occ
  } elseif {[string match scan_lockup_* $name]} {
    set kind lockups
  } elseif {$name in $macro_pins} {
    set kind macros
  }
  foreach vertex [sta::Pin_vertices $pin] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) .*clock prop} [$path tag] -> clock]} {
        set time [expr {[$path arrival] * 1e12}]
        set edge $kind
        if {$kind eq "registers" && $time > [get_property [get_clocks $clock] period] / 2} {
          set edge falling
        }
        lappend arrival($clock,$edge) $time
        if {$clock eq "clk_core"} {
          dict set core_arrival $name $time
        }
        if {$clock eq "clk_core" && [regsub {/[^/]+$} $name {}] in $west_flops} {
          lappend arrival($clock,west_out) $time
        }
      }
    }
    $paths finish
  }
}

set file $flow_dir/$stage.clock_$corner.rpt
set report [open $file w]
puts $report "Clock arrival at $corner, rising edge, late, from the clock pin (ps)\n"
puts $report [format "%-10s %-10s %7s %8s %8s %8s %8s" clock sinks count min mean max spread]
foreach clock {clk_core clk_net clk_cfg scan_clk} {
  foreach kind {registers west_out macros falling lockups occ} {
    if {![info exists arrival($clock,$kind)]} {
      continue
    }
    set values [lsort -real $arrival($clock,$kind)]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    puts $report [format "%-10s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $values] \
      $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
  }
}
puts $report ""

# Gated branches
# Each power-saving gate's subtree, traced through its buffers: the gate's
# own arrival, its tree buffers, and its registers' arrivals. The ungated
# line holds every other clk_core register.
proc spread_line {label count values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%-36s %6s %7d %8.1f %8.1f %8.1f" $label $count [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set gated_pins [dict create]
set gate_lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $clock_cells} {
    continue
  }
  lassign [gated_subtree [[$inst findITerm GCLK] getNet]] buffers below
  set values {}
  foreach pin $below {
    set key [string map {\\ {}} $pin]
    dict set gated_pins $key 1
    if {[dict exists $core_arrival $key]} {
      lappend values [dict get $core_arrival $key]
    }
  }
  set gate_arrival [clock_arrival [get_pins [$inst getName]/CLK] clk_core]
  if {[llength $values] == 0 || $gate_arrival eq ""} {
    lappend gate_lines [format "%-36s no clk_core arrival" [$inst getName]]
    continue
  }
  lappend gate_lines "[spread_line [$inst getName] $buffers $values] [format %8.1f $gate_arrival]"
  lappend gated_values {*}$values
}
set ungated_values {}
dict for {name time} $core_arrival {
  if {![dict exists $gated_pins $name] && ![string match u_occ_* $name] && ![string match scan_lockup_* $name]
      && [regsub {/[^/]+$} $name {}] ni [concat $macro_pins]} {
    lappend ungated_values $time
  }
}
if {[llength $gate_lines]} {
  puts $report "Gated branches of clk_core (ps; buffers of each subtree, arrival at the gate's clock pin last)\n"
  puts $report [format "%-36s %6s %7s %8s %8s %8s %8s" gate buffers sinks min mean max gate]
  puts $report [join $gate_lines \n]
  puts $report [spread_line "all gated registers" "" $gated_values]
  puts $report [spread_line "ungated registers" "" $ungated_values]
  puts $report ""
}

# West-edge latency cap, nominal in the settings
set west_limit [expr {$west_latency_cap * $clock_late_derate}]
if {[info exists arrival(clk_core,west_out)]} {
  set west_latest [lindex [lsort -real $arrival(clk_core,west_out)] end]
  puts $report [format "West-edge cap %.1f ps nominal, %.1f ps with the late derate: latest %.1f ps at %s, %s\n" \
    $west_latency_cap $west_limit $west_latest $corner [expr {$west_latest > $west_limit ? "over the cap" : "within it"}]]
} else {
  puts $report "West-edge cap: no clk_core arrival at a west output flop\n"
}
close $report
report_clock_skew >> $file
report_clock_latency >> $file
