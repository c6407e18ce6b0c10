# Placement checks of the layout tool

# End the run on these checks alone
# Pulse width, period and skew limits wait for the clock tree, since the
# ideal clock net drives every register directly until then.
check_run {placement power_grid clocked timed}
