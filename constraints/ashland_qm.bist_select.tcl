# BIST select register

# Hold the output of u_bist_ctrl's register bist_mode_q at a value
# The flat netlist names the flop after the register with a suffix of
# synthesis, and after the scan swap the flop may have only QN, which then
# holds the inverse.
proc bist_select_case {value} {
  set held 0
  foreach cell [get_cells -quiet {u_bist_ctrl.bist_mode_q* u_bist_ctrl/bist_mode_q*}] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      switch [get_property $pin lib_pin_name] {
        Q {
          set_case_analysis $value $pin
          incr held
        }
        QN {
          set_case_analysis [expr {1 - $value}] $pin
          incr held
        }
      }
    }
  }
  if {!$held} {
    error "no output pin of the BIST select register u_bist_ctrl.bist_mode_q"
  }
}
