# Slice, scan capture

set timing_mode capture
set constraints [file dirname [info script]]
source $constraints/qm_slice.clocks.tcl
source $constraints/margins.tcl

# capture
# The tester holds scan mode high and the scan enable low for the capture
# pulses at speed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/qm_slice.ports.tcl
