# Hand-off constraints

source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
# The port budgets' reference register is chosen with the extracted wires in.
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)

# Write the mode's constraints for the final netlist
write_sdc -digits 4 $::env(OUT)
puts "$::env(LEVEL): [file tail $::env(MODE_SDC)] written for the final netlist"
