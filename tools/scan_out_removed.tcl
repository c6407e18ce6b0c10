# Netlist without scan outputs

source $::env(FLOW_DIR)/read_kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# Drop the scan output ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(TAP_CELL) $::env(OUT)
