# Slice, timing views

# The timing model would count a driving cell on the clock port into
# every arc, so the views are written with the ports driven ideally.
set ideal_port_drive 1
source [file dirname [info script]]/qm_slice.flow.sdc
