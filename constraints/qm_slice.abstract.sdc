# Slice, timing views

# The timing model would count a driving cell on the clock port into every
# arc, so the views are written with the ports driven ideally. The clock
# gates' test enables stay free, unlike in the flow, so that the views time
# scan_en into the gates.
set ideal_port_drive 1
set timing_mode func
set constraints [file dirname [info script]]
source $constraints/qm_slice.clocks.tcl
source $constraints/margins.tcl
source $constraints/qm_slice.ports.tcl
set_false_path -from [get_ports scan_mode]
