# Static drop checks of the layout tool

# End the run on these checks alone
# The BIST mode holds each slice's scan_en and bist_mode by case analysis,
# which the tool flags on the slice's timing model (STA-3793). The drop
# analysis charges each slice with the power of its own run, so the flag
# does not touch the result.
check_run -allow {STA-3793} {power_grid}
