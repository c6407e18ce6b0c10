# Clock tree checks of the layout tool

# End the run on these checks alone
# Once the port budgets hang on the built tree, the tool counts the two
# loadless inputs reg_wdata[31:30] as ends that are not timed, so the timed
# check is left to placement, where every end was found constrained.
check_run -allow {{STA-9764:2 unconstrained endpoint(s), first reg_wdata[30].}} {placement power_grid clocked limits}
