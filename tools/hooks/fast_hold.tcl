# Fast corner checks of the layout tool

# End the run on these checks alone
# As at the clock tree, the two loadless inputs reg_wdata[31:30] pass.
check_run -allow {{STA-9764:2 unconstrained endpoint(s), first reg_wdata[30].}} {clocked}
