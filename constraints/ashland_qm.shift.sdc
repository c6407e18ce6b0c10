# Top, scan shift

set timing_mode shift
set constraints [file dirname [info script]]
source $constraints/ashland_qm.clocks.tcl
source $constraints/margins.tcl

# scan mode
# The tester holds scan mode high. The scan enable stays free, so that
# its own paths are timed.
set_case_analysis 1 [get_ports scan_mode]

source $constraints/ashland_qm.ports.tcl

# functional crossings
# The tester holds scan enable high through shift, so every scan flop takes
# its scan input, and data inputs fed across the functionally asynchronous
# clocks carry nothing. Only their hold checks go, as in the functional
# mode. Chain crossings run through scan inputs and lockup latches and keep
# theirs.
foreach {launch capture} {tck core_clk core_clk tck ring_clk core_clk core_clk ring_clk} {
  set_false_path -hold -from [get_clocks $launch] \
    -to [get_pins -of_objects [all_registers -clock $capture -cells] -filter "name == D"]
}
