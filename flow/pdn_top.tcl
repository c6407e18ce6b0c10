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
# M7 lands on the slices' M6 pins, and over the slices it comes close enough
# that a slice's drop stays within its share when it is fed only at these
# crossings. The spine keeps wider M7 gaps for its long east-west routes.
# The M8 and M9 pairs keep to the bump grid, so that every bump has a strap
# of its own net under its pad, and are shifted by whole pitches to start at
# the die's edges. Most of a slice's current enters at its macros, which sit
# along the die's top and bottom edges, beyond the outer bump rows. Both
# layers carry straps of the kit's widest 2 um at the least spacing of such
# straps, 1 um.
set core_margin $::env(CORE_MARGIN)
set m8_pitch [expr {$::env(BUMP_PITCH) / $::env(M8_PAIRS_PER_BUMP)}]
set m8_offset [expr {fmod($::env(BUMP_OFFSET) - $core_margin - $::env(M8_STRAP_WIDTH) - $::env(M8_STRAP_SPACING) / 2, $m8_pitch)}]
set m9_pitch [expr {$::env(BUMP_PITCH) / $::env(M9_PAIRS_PER_BUMP)}]
set m9_offset [expr {fmod($::env(BUMP_OFFSET) - $core_margin - $::env(M9_STRAP_WIDTH) - $::env(M9_STRAP_SPACING) / 2, $m9_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_WIDTH) \
  -pitch $::env(M7_STRAP_PITCH) -offset [expr {$::env(M7_STRAP_PITCH) / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing $::env(M8_STRAP_SPACING) \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing $::env(M9_STRAP_SPACING) \
  -pitch $m9_pitch -offset $m9_offset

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
add_pdn_stripe -grid slices -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_WIDTH) \
  -pitch $::env(M7_SLICE_STRAP_PITCH) -offset [expr {$::env(M7_SLICE_STRAP_PITCH) / 4}] -snap_to_grid
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)
add_pdn_connect -grid slices -layers {M7 M8}

# Build and check
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Save the grid
write_db $::env(OUT_DIR)/$::env(LEVEL).odb
