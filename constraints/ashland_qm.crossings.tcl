# Clock-domain crossings

# ring to core
# Register requests cross by a four-phase handshake whose request is
# synchronized and whose address and data are held while it is high. The
# bound of one core period keeps them within one sampling cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring
# The acknowledge is synchronized in the ring node, and the read data and
# error are held while it is high. Bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks, so no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# TAP to core
# The BIST start level is synchronized in the core, and the macro select is
# static while it is read. Bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
# Asynchronous clocks, so no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# core to TAP
# BIST done is synchronized in the TAP, and the results it qualifies are
# static once it is set. Bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
# Asynchronous clocks, so no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
