# Flat timing checks of the layout tool

# End the run on these checks alone
# The script judges setup and hold itself.
check_run {clocked timed}
