# Top, memory BIST

set timing_mode bist
set constraints [file dirname [info script]]
source $constraints/ashland_qm.clocks.tcl
source $constraints/margins.tcl
source $constraints/ashland_qm.bist_select.tcl

# scan off
# BIST runs with scan mode and the scan enable low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST on
# Once started, BIST holds the select register high until the next core reset.
bist_select_case 1

source $constraints/ashland_qm.ports.tcl
source $constraints/ashland_qm.crossings.tcl
