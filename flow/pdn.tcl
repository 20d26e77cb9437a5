# Power grid

source flow/settings.tcl
read_kit
read_db $flow_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 straps run at twice the M5 pitch, so the east-west buses over the macro
# band keep most of M6. The M8 and M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -pitch $strap_pitch(M5) \
  -offset [expr {$strap_pitch(M5) / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -pitch $strap_pitch(M6) \
  -offset [expr {$strap_pitch(M6) / 4}]
add_pdn_stripe -grid core -layer M8 -width $strap_width(M8) -pitch $strap_pitch(M8) \
  -offset [expr {$strap_pitch(M8) / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_width(M9) -pitch $strap_pitch(M9) \
  -offset [expr {$strap_pitch(M9) / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so M6 meets the top straps through stacked
# vias at the M9 crossings. The default via arrays break the kit's cut
# spacing on V6 and V8, which shows only at sign-off.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Fine M5 straps cross the macros' M4 supply stripes and meet the core's M6.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
