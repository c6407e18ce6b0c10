# Clock gate test enables, synthesis and layout

# The gates' test enables take scan_en, which the sign-off modes time at the
# shift clock and hold off in func and capture. The flow times every path
# at the core clock, so the test enables are held off here. Each gate's own
# enable is then timed, and its gated clock passes in every mode that the
# flow repairs.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "name == SE"]
}
