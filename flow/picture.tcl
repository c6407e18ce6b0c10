# Layout picture

# Read the kit and the placed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Show cells, macros and pins without wires
gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::fit

# Write the picture
save_image -resolution $::env(RESOLUTION) $::env(OUT_PNG)
