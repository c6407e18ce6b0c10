# Port budget helper

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Put the delay outside the block on every input and output of an interface
# The least delay outside is 0 unless the level outside guarantees more.
proc port_budget {reference outside patterns {least 0}} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $outside $inputs
    set_input_delay {*}$reference -min $least $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $outside $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}
