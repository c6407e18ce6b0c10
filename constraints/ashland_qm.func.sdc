# Top, functional mode

set timing_mode func
set constraints [file dirname [info script]]
source $constraints/ashland_qm.clocks.tcl
source $constraints/margins.tcl
source $constraints/ashland_qm.bist_select.tcl

# scan off
# Functional operation holds scan mode and the scan enable low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST off
# In service the BIST select register stays low until a BIST start.
bist_select_case 0

source $constraints/ashland_qm.ports.tcl
source $constraints/ashland_qm.crossings.tcl
