# Top, scan capture

set timing_mode capture
set constraints [file dirname [info script]]
source $constraints/ashland_qm.clocks.tcl
source $constraints/margins.tcl

# capture
# The tester holds scan mode high and the scan enable low for the capture
# pulses at speed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/ashland_qm.ports.tcl
source $constraints/ashland_qm.crossings.tcl
