# Top, scan shift

set timing_mode shift
set constraints [file dirname [info script]]
source $constraints/ashland_qm.clocks.tcl
source $constraints/margins.tcl

# scan mode
# The tester holds scan mode high. The scan enable stays free, so that
# its own paths are timed.
set_case_analysis 1 [get_ports scan_mode]

source $constraints/ashland_qm.ports.tcl
