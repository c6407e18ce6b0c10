# Kit views

# Read LEF and Liberty
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Source the stage hook
set hook $::env(HOOKS_DIR)/$::env(STAGE).tcl
if {[file exists $hook]} {
  source $hook
}
