# Slice, memory BIST

set timing_mode bist
set constraints [file dirname [info script]]
source $constraints/qm_slice.clocks.tcl
source $constraints/margins.tcl

# scan off
# BIST runs with scan mode and the scan enable low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST on
# The link macros take the sequencer leg of their collar muxes.
set_case_analysis 1 [get_ports bist_mode]

source $constraints/qm_slice.ports.tcl
