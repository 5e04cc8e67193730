# Power grid
#
# Sizing. The placed netlist reports about 50 mW of cells at SS with ideal clocks, and the memories
# count 3 mW (256x128) and 1 mW (256x32), 52 mW in all. We size for 0.3 W, about three times
# that sum to leave room for the clock tree and a busier workload, over 74,000 um2, which is
# 5.8 uA/um2 at 0.7 V. The M9 straps are the supply pins.
# An M8 strap of 1.6 um (0.25 ohm/um) between M9 straps 21.6 um apart carries 2.7 mA and drops
# 1.8 mV. An M5 strap of 0.12 um (3.9 ohm/um) every 2.7 um between M8 straps 21.6 um apart
# carries 0.35 mA and drops 3.6 mV. Rails and vias add under 1 mV, so a rail drops about 6 mV on
# average. Cells crowd where clock buffers gather, in the channels between memories, which is
# why the straps are twice as dense as this average asks.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
set m6_offset 0.513
set m6_spacing 0.096
set mesh_spacing 1.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $m6_spacing -pitch $::env(PDN_M6_PITCH) -offset $m6_offset

# The M8 pair sits in the middle of the gap between two M6 pairs, so that the via stacks from M5
# to M8 land their M6 pads clear of the M6 straps. A stripe's offset places its centre line.
# Taken as its lower edge, the pair came 0.4 um low, the ground strap of each pair crossed a
# supply M6 strap, and every ground stack of the core grid was left out.
set m6_pair_end [expr {$m6_offset - $::env(PDN_M6_WIDTH) / 2 + 2 * $::env(PDN_M6_WIDTH) + $m6_spacing}]
set m6_gap [expr {$::env(PDN_M6_PITCH) - 2 * $::env(PDN_M6_WIDTH) - $m6_spacing}]
set mesh_pair [expr {2 * $::env(PDN_MESH_WIDTH) + $mesh_spacing}]
set m8_offset [expr {$m6_pair_end + ($m6_gap - $mesh_pair) / 2 + $::env(PDN_MESH_WIDTH) / 2}]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -spacing $mesh_spacing -pitch $::env(PDN_MESH_PITCH) -offset $m8_offset

# One more M8 pair in the last full M6 gap under the top edge. Without it the rails in the
# channels between facing memories are fed from one side only near the top, where the regular
# pitch leaves up to 20 um without M8.
set core_height [expr {[[[ord::get_db_block] getCoreArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set last_gap [expr {int(($core_height - $m6_pair_end - $m6_gap) / $::env(PDN_M6_PITCH))}]
set m8_top [expr {$last_gap * $::env(PDN_M6_PITCH) + $m8_offset}]
if {$m8_top - $m8_offset > $::env(PDN_MESH_PITCH) * int(($m8_top - $m8_offset) / $::env(PDN_MESH_PITCH)) + $mesh_pair} {
  add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -spacing $mesh_spacing -pitch $core_height -offset $m8_top
}
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -spacing $mesh_spacing -pitch $::env(PDN_MESH_PITCH) -offset 4.0

# Cut pitches of the upper stacks keep the V6 and V8 arrays at the spacing that the rules ask.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grid, M5 straps across each SRAM onto its M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid memories -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_MEMORY_M5_PITCH) -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.08 -max_rows 4

pdngen
