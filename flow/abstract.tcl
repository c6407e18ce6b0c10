# Slice abstract

source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the views for the top
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(LEVEL).lef
}
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) \
  $::env(OUT_DIR)/$::env(LEVEL)_$::env(CORNER).lib
puts "$::env(LEVEL): $::env(CORNER) timing view written"
