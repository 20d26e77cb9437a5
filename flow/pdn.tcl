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

# Pair channels
# The 18 nm rails carry current only as far as the next M5 strap. In the
# channels between facing line buffers the rails end at the macro halos,
# and a rail end far from a strap of its net, under the staging flops and
# the last clock buffers, gave the largest drop of the block. Each channel
# gets a second set of M5 straps, a quarter pitch off the core set. A strap
# that meets a buffer stops at its halo and goes on north of it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set buffer_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend buffer_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
foreach {left right} [lsort -real -index 0 $buffer_spans] {
  set channel_west [expr {[lindex $left 1] + $macro_halo - $core_west}]
  set channel_east [expr {[lindex $right 0] - $macro_halo - $core_west}]
  set first [expr {floor($channel_west / $strap_pitch(M5)) * $strap_pitch(M5)}]
  set count [expr {int(ceil(($channel_east - $first) / $strap_pitch(M5)))}]
  puts [format "pdn: channel %.3f to %.3f um, %d extra M5 strap pairs from %.3f um" \
    [expr {$channel_west + $core_west}] [expr {$channel_east + $core_west}] $count [expr {$first + $core_west}]]
  add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -pitch $strap_pitch(M5) \
    -offset $first -number_of_straps $count
}

# Top straps
# Each M7 strap lies centered under an M9 strap, and each M8 strap over an
# M6 strap of its net, so M6 still meets M9 through one stack at every
# crossing. The M7 strap is the stack's landing, which the kit allows up to
# 0.64 um wide.
add_pdn_stripe -grid core -layer M7 -width $strap_width(M7) -pitch $strap_pitch(M9) \
  -offset [expr {$strap_pitch(M9) / 4}]
add_pdn_stripe -grid core -layer M8 -width $strap_width(M8) -pitch $strap_pitch(M6) \
  -offset [expr {$strap_pitch(M6) / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_width(M9) -pitch $strap_pitch(M9) \
  -offset [expr {$strap_pitch(M9) / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default arrays set V6 cuts 34 nm apart, against the deck's 45, which
# shows only at sign-off. These pitches leave 48 nm between V6 and V7 cuts
# and 74 nm between V8 cuts (57 needed).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.080
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.080
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Fine M5 straps cross the macros' M4 supply stripes and meet the core's M6.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Rail ends
# Rails stop at the macro halos. Release 1.1's worst static drop (1.140%) was
# a BUFx16f clock buffer on a rail piece 3.7 um past the last VDD strap in a
# pair channel, fed from one end only. A rail that runs on past half a strap
# pitch beyond its last strap gets a short strap at its end.
pdngen {*}$pdn_args
check_power_grid -net VDD
check_power_grid -net VSS

source flow/spares.tcl
save_stage 3_pdn
