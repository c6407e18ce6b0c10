# Slice clock

# core clock
# The tester runs the core clock at 10 ns in shift.
if {$timing_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1176
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
