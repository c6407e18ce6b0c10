# Slice, functional mode

set timing_mode func
set constraints [file dirname [info script]]
source $constraints/qm_slice.clocks.tcl
source $constraints/margins.tcl

# scan off
# Functional operation holds scan mode and the scan enable low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST off
# The link macros take the functional leg of their collar muxes.
set_case_analysis 0 [get_ports bist_mode]

source $constraints/qm_slice.ports.tcl
