# Hand-off constraint checks of the layout tool

# Let the case analysis on slice pins pass
# The sign-off modes hold each slice's scan_en and bist_mode by case
# analysis, which the tool flags on the slice's timing model (STA-3793).
# The constraints are written as given, so the flag does not touch them.
# Two top flops whose data inputs are tied low can end chains that enter
# one slice through lockup latches. The tool then sees two model pins driven
# by equal registers (STA-3792). Those pins carry only scan data, and the
# constraints are written as given.
check_run -allow {STA-3793 STA-3792}
