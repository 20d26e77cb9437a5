# Layout settings of the lre block, read by every stage script

# Run
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set design lre

# Options of the tool set-up beyond OpenROAD's own set. HOLD_REPAIR_ARGS go
# to every hold repair, ECO_REPAIR_ARGS to every repair of the ECO stage and
# PDN_ARGS to the grid builder.
set hold_repair_args {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
  set hold_repair_args $::env(HOLD_REPAIR_ARGS)
}
set eco_repair_args {}
if {[info exists ::env(ECO_REPAIR_ARGS)]} {
  set eco_repair_args $::env(ECO_REPAIR_ARGS)
}
set pdn_args {}
if {[info exists ::env(PDN_ARGS)]} {
  set pdn_args $::env(PDN_ARGS)
}

# Kit
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir $flow_home/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# Liberty per corner
# The SRAM macros have a typical view only, so both corners read it and the
# constraints derate it.
set corners {slow fast}
set corner_code(slow) SS
set corner_code(fast) FF
foreach corner $corners {
  set code $corner_code($corner)
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs($corner) {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_2\[12\]*.lib.gz]
    }
    lappend libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend libs($corner) $lib_dir/$master.lib
  }
}

# Rows, tracks and layers
# Signals keep to M2..M7 (M1 carries only cell pins). M8 and M9 hold the top
# supply straps alone.
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set tap_master TAPCELL_ASAP7_75t_R

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs corners libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Timing session of a stage behind the clock trees: propagated clocks,
# port budgets that follow the trees, and the repair margins of the clock
# tree stage.
proc read_timed_stage {name} {
  global flow_dir flow_sdc rc_script clock_estimate_layer min_routing_layer max_routing_layer
  global min_clock_layer repair_dont_use
  read_kit
  read_db $flow_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  source $rc_script
  set_wire_rc -clock -layer $clock_estimate_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_dont_use $repair_dont_use
  repair_margins
}

# The SRAM inputs get a hold guard band beyond their own Liberty at every
# corner, which a hold uncertainty on the macro clock pins asks of repair.
proc repair_margins {} {
  global macro_clock_pin hold_uncertainty macro_hold_margin
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] \
        [get_pins [$inst getName]/$macro_clock_pin]
    }
  }
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

# Floorplan
# The core holds the cells and macros at the starting utilization. The die
# keeps the outline ratio with a margin all round for pins and grid ends.
set target_utilization 0.53
set aspect_ratio 1.5
set core_margin 4.32
set west_strip 45.0
set pair_channel 20.0
set macro_halo 2.0
set min_row_width 14.0
set tap_distance 25.0

# Pins
set pin_layers(west) {M4 M6}
set pin_layers(east) {M4 M6}
set pin_layers(north) {M5 M7}
set pin_layers(south) {M5 M7}
set pin_end_clearance 2.0

# West output flops
# The registers that drive the west outputs are the only scan flops with a
# faster threshold and a larger size. SDFHx4 in SLVT gives 41 ps from clock
# to QN at SS into 3 fF, against 92 ps for the RVT SDFHx1 that the other
# flops keep. They are found from the ports' fan-in and held in a strip at
# the west edge, east of the hold reserve, beside their pins. The core reset
# synchronizer gates sn_ready and cm_valid, so its flops are held there too,
# but keep their cells.
set west_output_ports {sn_ready cm_valid cm_region* cm_data*}
set west_output_flop SDFHx4_ASAP7_75t_SL
set west_output_depth 8.0
set west_output_reach 3.0

# Registers in the fan-in of the west outputs, through logic alone, by
# their database names. The reset synchronizers are left out unless asked
# for.
proc west_output_flops {{with_resets 0}} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $::west_output_ports {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set flops {}
  array set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [[$inst getMaster] getName]]} {
        set excluded 0
        foreach pattern $::scan_exclude {
          if {[string match $pattern $name]} {
            set excluded 1
          }
        }
        if {(!$excluded || $with_resets) && $name ni $flops} {
          lappend flops $name
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $flops
}

# Power grid
set rail_width 0.018
set strap_width(M5) 0.120
set strap_pitch(M5) 5.400
set strap_width(M6) 0.288
set strap_pitch(M6) 10.800
set strap_width(M7) 0.544
set strap_width(M8) 1.600
set strap_width(M9) 1.600
set strap_pitch(M9) 21.600
set macro_strap_width 0.120
set macro_strap_pitch 2.160

# Scan
set scan_chains 16
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_exclude {u_occ_core.* u_occ_net.* u_rst_core.* u_rst_net.* u_rst_cfg.*}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 36

# Placement
set flow_sdc constraints/lre_flow.sdc
set place_density 0.65
# Routing demand over capacity that the placer swells crowded cells to meet
set place_route_target 0.85
set hold_reserve_width 6.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_SL}

# Clock trees
# Tree cells and the cells in front of the trees are SLVT, which they spend
# from the 28% share. The skew bound leaves room under the 80 ps limit for
# routing.
set clock_ports {clk_core clk_net clk_cfg scan_clk}
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set clock_cells {u_occ_core.u_func_gate.u_icg u_occ_core.u_scan_gate.u_icg u_occ_core.u_or
                 u_occ_net.u_func_gate.u_icg u_occ_net.u_scan_gate.u_icg u_occ_net.u_or
                 u_cfg_clock_mux.u_mux}
set clock_root_cells {u_occ_core.u_or u_occ_net.u_or u_cfg_clock_mux.u_mux}
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40
# Clustering is derived per clock net in the tree stage. The leaf load is
# what BUFx4 SLVT, the smallest tree buffer, drives at SS to the tree
# builder's 33 ps slew target at the registers (10 fF by its table, for
# input slews of 20 to 40 ps). Sized for BUFx8 (16.5 fF), clk_core's leaves
# came out as 495 BUFx12f, and the tree took 8.34 mW against release
# 1.3.1's 7.67 mW with its BUFx4 leaves (run r30). A scan flop's clock pin
# is 0.45 fF and a clock wire 0.17 fF/um on the estimate's layers.
set clock_leaf_load 10.0
# BUFx8 SLVT drives 16.5 fF to the same slew
set clock_leaf_load_x8 16.5
set clock_sink_pin_load 0.45
set clock_wire_load 0.17
set clock_density_bin 10.0
# Tree nets tried as the gates' tap, and the delay of one tap buffer with
# its wire
set gate_tap_tries 6
set gate_tap_step 20.0
set macro_clock_pin clk

# West-edge latency cap
# The specification caps the clk_core latency at the west output flops at
# 277 ps at SS: the 448.3 ps from the clock edge at the pin, divided by the
# 5% late derate, leaves 427 ps for clock and data, and the slowest data
# path that the cap allows takes 150 ps of it. Like the insertion limit it
# holds the nominal arrival. The stage's own timing carries the late
# derate, so the tree stage compares 1.05 times the cap.
set west_latency_cap 277.0
set clock_late_derate 1.05

# Timing repair
# Hold uncertainty is the constraints' 8 ps. Hold repair takes LVT delay
# cells and LVT buffers alone. A west input gains about 200 ps of hold delay
# at FF and must still meet setup at SS, and the slow falling edge of RVT
# delay cells is up to 2.65 times their fast one (LVT 2.34). Hold repair
# mends only the ends that miss their margin, which is what is kept in hand:
# 10 ps on the estimates up to global route and on the first extraction of
# the detailed routes.
set setup_margin 0
set routed_setup_margin 10
set hold_margin 10
set routed_hold_margin 10
set hold_uncertainty 8
# SRAM hold guard band
# The SRAM views are typical only, and their 50 ps hold on every input is
# the same at every corner. The constraints derate the macros' delays by 10%
# for that; the guard band gives the hold requirement the same 10%, 5 ps,
# which sign-off does not add.
set macro_hold_margin 5
set hold_cells {HB*xp67_ASAP7_75t_L}
set hold_barred {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}

# From the clock trees on, repair may also take SLVT cells, and the share is
# counted in the stage reports. The scan flops stay as synthesis and the
# scan swap made them: letting repair size them and change their threshold
# flavour brought the west outputs from +62.7 to +79.3 ps of setup at SS,
# but it resized about 1,300 flops and the sustained workload's power rose
# above release 1.0's (72.3 against 71.6 mW, trials of run r08).
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Post-route ECO
# A routed endpoint below these slacks at either corner is repaired. Hold
# keeps 8 ps in hand, because sign-off's own extraction read up to 5 ps less
# hold than the flow's on the west inputs (-0.9 ps against +4.4 ps on
# sn_data[28] at FF in a trial of run r08).
set eco_setup_margin 0
set eco_hold_margin 8

# Global route
# The platform takes a quarter off every layer for the detailed router. M6
# keeps 10%: over the line buffers, which block M1 to M4, it is the only
# horizontal layer, and the write data from the capture buffer in the west
# strip to line buffers 1 to 3 crosses line buffer 0 there. With 15% off,
# one M6 edge west of line buffer 0 stayed one track over the reduced
# capacity (run r21), with the physical tracks free. M6 holds no cell pins
# and few vias, so the detailed router needs less room on it than below.
set global_route_adjustments {M2-M5 0.25 M6 0.10 M7 0.25}

# Fill
# The filler of each gap takes the threshold implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
