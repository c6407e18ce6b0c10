# Routing checks of the layout tool

# End the run on these checks alone
# The timed check is left to placement, as at the clock tree. The router
# holds no step for the technology's density rules on M5 and the pad layer
# (DRT-9890), which belong to fill and the DRC deck. ASAP7 has no antenna
# rules, so the antenna check finds nothing by design (ANT-9700).
check_run -allow {DRT-9890 ANT-9700 {STA-9764:2 unconstrained endpoint(s), first reg_wdata[30].}} {placement power_grid clocked limits routed route_violations antennas}

# Keep nets on a range of layers
# The router holds them there and the repeaters that repair adds take the
# same range.
proc route_on_layers {layers nets} {
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
}

# Leave crosstalk to sign-off
# The repair on global routes buffers nets into and over hardened blocks
# against switching neighbours, which no sign-off limit asks for. At the top
# that took 22,553 buffers in 18,583 nets, and the routed database keeps the
# setting for the routed repair.
proc route_settings {} {
  set_signoff_parts -noise_cures 0
}
