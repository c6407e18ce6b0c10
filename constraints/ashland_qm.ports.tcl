# Top ports

source $constraints/budget.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set tap [at_mean_arrival tck]

if {$timing_mode eq "shift"} {

  # tester pins
  # In shift every port has the 4 ns outside the block that the scan pins have.
  port_budget $core 4000 {scan_* enq_* alloc_* deq_* rel_* sched_req_* qstat_*}
  port_budget $ring 4000 {ring_in_* ring_out_*}
  port_budget $tap 4000 tap_*

} else {

  # scheduler request and queue status
  port_budget $core 765 {sched_req_* qstat_*}

  # ingress enqueue
  port_budget $core 647 enq_*

  # allocation
  port_budget $core 529 alloc_*

  # dequeue and release
  port_budget $core 470 {deq_* rel_*}

  # register ring
  port_budget $ring 4000 {ring_in_* ring_out_*}

  # TAP
  port_budget $tap 8000 tap_*

  # scan
  # The scan pins carry data only in shift, and the tester samples scan_out
  # only there. At speed they keep a nominal 100 ps outside the block, only
  # so that they stay timed. A larger share would put the falling-edge
  # lockup latch behind each slice segment over budget in capture although
  # nothing samples its output at speed.
  port_budget $core 100 scan_*
}

# core reset
# The reset pins are asynchronous. Bound each to one period of its clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The ring node takes the core reset through a reset synchronizer of its own
# on ring_clk, and in scan mode through that synchronizer's bypass into the
# node's registers and ring_out_valid. Those paths keep the ring reset's
# bound of one ring period, because ring_out_valid has 4 ns outside.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports core_rst_n] -to [get_clocks ring_clk]
# The slice's timing view holds a setup check on its reset pin, which the
# timer counts as constrained only from a clocked input, so the core reset
# also gets a core input delay of zero. It counts from the clock's source
# and not from the registers' mean arrival, because the bound above leaves
# clock latency out at the capture end as well.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# Release is timed by the reset synchronizers, so the pins have no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# ring reset
# Asynchronous, bounded to one ring clock period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# Released through the ring reset synchronizer, so no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# TAP reset
# Asynchronous, bounded to one TAP clock period.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# Released through the TAP reset synchronizer, so no hold check.
set_false_path -hold -from [get_ports trst_n]
