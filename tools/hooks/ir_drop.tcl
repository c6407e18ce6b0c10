# Static drop checks of the layout tool

# End the run on these checks alone
# The BIST mode holds each slice's scan_en and bist_mode by case analysis,
# which the tool flags on the slice's timing model (STA-3793). The drop
# analysis charges each slice with the power of its own run, so the flag
# does not touch the result.
# Two top flops whose data inputs are tied low can end chains that enter
# one slice through lockup latches, which the tool flags as model pins
# driven by equal registers (STA-3792). Only scan data crosses there.
check_run -allow {STA-3793 STA-3792} {power_grid}
