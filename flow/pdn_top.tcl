# Top power grid

source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(IN_DB)

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the spine and margins
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset [expr {$::env(M5_STRAP_PITCH) / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
  -pitch $::env(M6_STRAP_PITCH) -offset [expr {$::env(M6_STRAP_PITCH) / 4}] -snap_to_grid

# Straps over the whole die
# M7 lands on the slices' M6 pins. The M8 and M9 pairs are centred on the
# bump rows and columns, so that every bump has a strap of its own net
# under its pad, and MESH_PAIRS_PER_BUMP pairs share each bump pitch. The
# straps are as wide as the kit allows, because the drop at the BIST load
# falls with the metal on these two layers.
set core_margin $::env(CORE_MARGIN)
set mesh $::env(MESH_STRAP_WIDTH)
set mesh_spacing [expr {2 * $mesh}]
set mesh_pitch [expr {$::env(BUMP_PITCH) / $::env(MESH_PAIRS_PER_BUMP)}]
set mesh_offset [expr {$::env(BUMP_OFFSET) - $core_margin - $mesh - $mesh_spacing / 2}]
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_WIDTH) \
  -pitch $::env(M7_STRAP_PITCH) -offset [expr {$::env(M7_STRAP_PITCH) / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $mesh -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Vias
# The kit's deck wants the M6 to M7 and M8 to M9 cuts further apart than the
# generator places them by default.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(M8_M9_CUT_PITCH)

# Land on the slices' supply pins
set halo $::env(TOP_SLICE_HALO)
define_pdn_grid -name slices -macro -cells qm_slice -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)

# Build and check
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Save the grid
write_db $::env(OUT_DIR)/$::env(LEVEL).odb
