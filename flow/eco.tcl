# Routed repair

# Read the kit at every corner
# Hold is repaired where each corner's sign-off reads it, so the slow,
# typical and fast views are loaded together here.
source $::env(HOOKS_DIR)/$::env(STAGE).tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
define_corners slow typical fast
foreach lib [concat $::env(CELL_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty -corner slow $lib
}
foreach corner {typical fast} {
  foreach lib [concat $::env(CELL_LIBS_$corner) $::env(BLOCK_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}

# The link macro has only a typical view, which serves every corner.
foreach corner {slow typical fast} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(DONT_USE)

read_db $::env(IN_DB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

set level $::env(LEVEL)
set start [clock seconds]

# Report the routed layout
# The port budgets count from the register whose clock arrival lies nearest
# the mean, and that register is chosen when the constraints are read: they
# are read once the extracted wires are in, so that it is the register that
# sign-off chooses, and the wires are read again after the port loads.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(IN_SPEF)
}
read_sdc $::env(SDC)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(IN_SPEF)
}
proc report_corners {level what} {
  set line "$level: $what, setup"
  foreach corner {slow typical fast} {
    append line [format " %s %.1f" $corner [sta::worst_slack -corner $corner -max]]
  }
  append line ", hold"
  foreach corner {slow typical fast} {
    append line [format " %s %.1f" $corner [sta::worst_slack -corner $corner -min]]
  }
  puts "$line ps"
}
report_corners $level "routed"

# Repair on extracted wires
# The fillers come out first, so that new cells have room, and go back
# once the repair has routed them.
remove_fillers
repair_on_routes $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the repaired layout
write_db $::env(OUT_DIR)/$level.odb
write_def $::env(OUT_DIR)/$level.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUT_DIR)/$level.v

# Report on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$level.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(OUT_DIR)/$level.spef
}
report_corners $level "repaired"
puts [format "%s: utilization %.1f%%, %d s" $level [expr {100 * [rsz::utilization]}] [expr {[clock seconds] - $start}]]
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(OUT_DIR)/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(OUT_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/electrical.rpt
