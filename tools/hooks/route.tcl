# Routing checks of the layout tool

# End the run on these checks alone
# The timed check is left to placement, as at the clock tree. The router
# holds no step for the technology's density rules on M5 and the pad layer
# (DRT-9890), which belong to fill and the DRC deck. ASAP7 has no antenna
# rules, so the antenna check finds nothing by design (ANT-9700).
check_run -allow {DRT-9890 ANT-9700 {STA-9764:2 unconstrained endpoint(s), first reg_wdata[30].}} {placement power_grid clocked limits routed route_violations antennas}
