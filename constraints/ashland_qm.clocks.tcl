# Top clocks

# periods by mode
# In shift the tester drives all three clocks at 10 ns and in phase, so
# they are timed together there, lockup latches included.
if {$timing_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
  set tck_period 10000
} else {
  set core_period 1176
  set ring_period 10000
  set tck_period 20000
}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# register ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# TAP clock
create_clock -name tck -period $tck_period [get_ports tck]
