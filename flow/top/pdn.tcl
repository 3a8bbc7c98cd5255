source flow/top/config.tcl
source flow/common/read_design.tcl
set_thread_count $thread_count

foreach lib $macro_liberty_files {
  read_liberty $lib
}
read_stage pins
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH UNDER THE BUMPS
# A VDD and a VSS strap pass 1.5 um either side of every bump centre (25 + 50i, 25 + 50j), so a
# bump of either net has a strap of its own under its pad. pdngen counts offsets from the core's
# corner to a strap's centre.
proc mesh_offset {core_start} {
  set centre [expr {fmod($::bump_offset - $::mesh_pair_offset, $::mesh_strap_pitch)}]
  return [expr {round(($centre - $core_start) * 1000.0) / 1000.0}]
}
set mesh_spacing [expr {2 * $mesh_pair_offset - $mesh_strap_width}]
set m7_spacing [expr {$m7_strap_pitch / 2.0 - $m7_strap_width}]

# CORE GRID
# Rails and the M5 and M6 straps serve the top's own rows in the strips and the column. The M7
# straps cross the tiles and the mesh covers the whole die. pdngen leaves out
# every layer that a macro uses within its outline.
define_pdn_grid -name top_grid -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top_grid -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top_grid -layer M7 -width $m7_strap_width -spacing $m7_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top_grid -layer M8 -width $mesh_strap_width -spacing $mesh_spacing \
  -pitch $mesh_strap_pitch -offset [mesh_offset $core_margin_y]
add_pdn_stripe -grid top_grid -layer M9 -width $mesh_strap_width -spacing $mesh_spacing \
  -pitch $mesh_strap_pitch -offset [mesh_offset $core_margin_x]
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACROS
# The tiles' supply pins are M6 straps, reached from the M7 straps above them. The PHYs' are
# M7 straps, reached from the M8 mesh.
define_pdn_grid -macro -name tile_grid -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
define_pdn_grid -macro -name phy_grid -cells $phy_master -voltage_domains CORE
add_pdn_connect -grid phy_grid -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
