# Clock tree figures of a layout with built trees, one mode and corner a run

source flow/settings.tcl

# Inputs
# CLOCK_TREE_INPUT is the layout (DEF, or an OpenROAD database),
# CLOCK_TREE_MODE the sign-off mode whose clocks are measured and
# CLOCK_TREE_CORNER the corner. A session reads that corner's Liberty
# alone, so that every arrival read at a pin is that corner's.
if {![info exists ::env(CLOCK_TREE_INPUT)] || ![file readable $::env(CLOCK_TREE_INPUT)]} {
  puts "clock tree: FAIL, no readable layout in CLOCK_TREE_INPUT"
  exit 1
}
set layout $::env(CLOCK_TREE_INPUT)
set mode func
if {[info exists ::env(CLOCK_TREE_MODE)]} {
  set mode $::env(CLOCK_TREE_MODE)
}
set corner slow
if {[info exists ::env(CLOCK_TREE_CORNER)]} {
  set corner $::env(CLOCK_TREE_CORNER)
}
set sdc constraints/lre_$mode.sdc
if {[info exists ::env(CLOCK_TREE_SDC)]} {
  set sdc $::env(CLOCK_TREE_SDC)
}

# Clocks of each mode: name, tree root, insertion and skew limits in ps
# The root of a functional clock is the cell that ends its OCC or test
# clock mux, so its insertion delay counts from the pin through that cell.
# The registers of the OCC itself run ahead of its gates and are left out.
set domains(func) {
  {clk_core cell u_occ_core.u_or 350 80}
  {clk_net cell u_occ_net.u_or 350 80}
  {clk_cfg cell u_cfg_clock_mux.u_mux {} {}}
}
set domains(shift) {
  {scan_clk net scan_clk {} {}}
}
if {![info exists domains($mode)] || ![info exists libs($corner)]} {
  puts "clock tree: FAIL, unknown mode $mode or corner $corner"
  exit 1
}

# A clock net that drives more registers than this has no tree below it
set leaf_fanout_limit 100

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs($corner) {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $sdc

# Wires
# A routed layout is extracted once, with the kit's via resistances, and
# the next session reads the kept parasitics. On a placed layout clock
# wires are estimated as the tree builder prices them, with the clocks
# propagated first, since the wires of an ideal clock get no estimate.
set_propagated_clock [all_clocks]
source $rc_script
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set work_dir build/checks
if {[info exists ::env(CHECKS_DIR)]} {
  set work_dir $::env(CHECKS_DIR)
}
if {[info exists ::env(CLOCK_TREE_SPEF)]} {
  read_spef $::env(CLOCK_TREE_SPEF)
  set wires "from $::env(CLOCK_TREE_SPEF)"
} elseif {$routed} {
  set spef $work_dir/[string map {/ _ . _} [file rootname $layout]].spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $layout]} {
    file mkdir $work_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef.new
    file rename -force $spef.new $spef
  }
  read_spef $spef
  set wires "extracted"
} else {
  if {[info exists clock_estimate_layer]} {
    set_wire_rc -clock -layer $clock_estimate_layer
  }
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# The figures are nominal, so the derates of the mode constraints come off
unset_timing_derate
sta::find_timing

# Registers below a root
# Walks forward through every cell that is not a register. A clock gate
# passes its clock pin only. Gives the register clock pins, the repeaters
# and the largest number of registers on one net.
proc clock_sinks {root_net} {
  set sinks {}
  set repeaters 0
  set widest 0
  set widest_net ""
  set nets [list $root_net]
  array set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set registers 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set port [get_property $pin lib_pin_name]
      if {[string match fakeram* $master] || [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $master]} {
        if {$port in {CLK clk}} {
          lappend sinks $pin
          incr registers
        }
        continue
      }
      if {[string match ICG* $master] && $port ne "CLK"} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr repeaters
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] > 0} {
          lappend nets $next
        }
      }
    }
    if {$registers > $widest} {
      set widest $registers
      set widest_net $name
    }
  }
  return [list $sinks $repeaters $widest $widest_net]
}

# Figures
# Every figure is the latest rising arrival at a register clock pin.
set corner_name [string map {slow SS fast FF} $corner]
set misses {}
puts [format "%-9s %-6s %7s %9s %11s %9s  %-12s %s" clock corner sinks repeaters insertion skew "limits (ps)" result]
foreach domain $domains($mode) {
  lassign $domain clock kind root insertion_limit skew_limit
  if {$kind eq "cell"} {
    set root_cell [get_cells -quiet $root]
    set root_net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $root_cell -filter "direction == output"]]
  } else {
    set root_net [get_nets -quiet $root]
  }
  if {[llength $root_net] != 1} {
    lappend misses "$clock: no tree root $root"
    continue
  }
  lassign [clock_sinks $root_net] sinks repeaters widest widest_net
  if {[llength $sinks] == 0} {
    lappend misses "$clock: no register below $root"
    continue
  }
  if {$widest > $leaf_fanout_limit} {
    puts [format "%-9s %-6s %7d %9d %11s %9s  %-12s %s" $clock $corner_name [llength $sinks] $repeaters - - - "no tree"]
    lappend misses "$clock: no clock tree, net $widest_net drives $widest registers directly"
    continue
  }

  set earliest 1e30
  set latest -1e30
  set unclocked 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr unclocked
      continue
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  if {$unclocked > 0} {
    puts [format "%-9s %-6s %7d %9d %11s %9s  %-12s %s" $clock $corner_name [llength $sinks] $repeaters - - - "unclocked"]
    lappend misses "$clock: $unclocked of [llength $sinks] register clock pins get no rising edge of $clock"
    continue
  }
  set skew [expr {$latest - $earliest}]
  set limits "none"
  set result "ok"
  if {$insertion_limit ne ""} {
    set limits "$insertion_limit / $skew_limit"
    if {$latest > $insertion_limit} {
      set result "MISS"
      lappend misses [format "%s: insertion %.1f ps at %s, over %d (%s)" $clock $latest $corner_name $insertion_limit $latest_pin]
    }
    if {$skew > $skew_limit} {
      set result "MISS"
      lappend misses [format "%s: skew %.1f ps at %s, over %d (%s to %s)" $clock $skew $corner_name $skew_limit $earliest_pin $latest_pin]
    }
  }
  puts [format "%-9s %-6s %7d %9d %11.1f %9.1f  %-12s %s" $clock $corner_name [llength $sinks] $repeaters $latest $skew $limits $result]

  # West-edge latency cap at SS, over the flops that drive the west outputs
  if {$clock eq "clk_core" && $corner eq "slow"} {
    set west {}
    foreach name [west_output_flops] {
      lappend west [string map {\\ {}} $name]
    }
    set west_latest -1e30
    set west_count 0
    foreach pin $sinks {
      regsub {/[^/]+$} [get_full_name $pin] {} name
      if {$name in $west} {
        incr west_count
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $west_latest} {
          set west_latest $arrival
          set west_pin [get_full_name $pin]
        }
      }
    }
    if {$west_count == 0} {
      lappend misses "clk_core: no west output flop below [lindex $domain 2]"
    } else {
      puts [format "%-9s %-6s %7d %9s %11.1f %9s  %-12s %s" west_out $corner_name $west_count - $west_latest - \
        [format "%.0f cap" $west_latency_cap] [expr {$west_latest > $west_latency_cap ? "MISS" : "ok"}]]
      if {$west_latest > $west_latency_cap} {
        lappend misses [format "clk_core: west-edge latency %.1f ps at SS, over the cap of %.1f (%s)" \
          $west_latest $west_latency_cap $west_pin]
      }
    }
  }
}

# Verdict
puts "Mode $mode from $sdc at $corner_name, wires $wires, on $layout."
foreach miss $misses {
  puts "  $miss"
}
if {[llength $misses] == 0} {
  puts "clock tree: PASS ($mode, $corner_name)"
} else {
  puts "clock tree: FAIL ($mode, $corner_name)"
  exit 1
}
