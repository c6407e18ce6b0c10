# Routed repair of the layout tool

# Repair on the routed layout
# The tool's own routed repair sizes and buffers on extracted wires, routes
# the changes, extracts again and takes back a round that made things worse.
proc repair_on_routes {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}

# End the run on these checks alone
# The link macro's one typical view is read again for each corner, which
# the timer notes as a library read before (STA-1140). The fast RVT simple
# gates split the A to Y arc of XOR2 and XNOR2 into groups that the slow
# cells lack (STA-1122), so those four arcs keep their slow delays at the
# other corners, and the hold margin covers them. With several corners the
# end checks read the first, the slow one (STA-1556).
check_run -allow {STA-1140 STA-1122 STA-1556 DRT-9890 ANT-9700 {STA-9764:2 unconstrained endpoint(s), first reg_wdata[30].}} {placement power_grid clocked limits routed route_violations antennas}
