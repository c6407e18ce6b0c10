# Slice ports

source $constraints/budget.tcl
set core [at_mean_arrival core_clk]

if {$timing_mode eq "shift"} {

  # tester pins
  # In shift every port has the 4 ns outside the block that the scan pins
  # have. The request lane keeps its least delay from the top's spine.
  port_budget $core 4000 {scan_* enq_* alloc_* deq_* rel_* qstat_* reg_* bist_*}
  port_budget $core 4000 {sched_req_*} 50

} else {

  # scheduler request
  # The top spends this lane on the spine, which leaves the slice just
  # enough for a register at its pin. That register takes the request 80 ps
  # before the edge and cannot also hold it for the 35 ps after the edge
  # that clock derates and hold uncertainty ask, so the top delivers the
  # lane no sooner than 50 ps after the edge at any corner.
  port_budget $core 1066 {sched_req_valid sched_req_port* sched_req_class*} 50

  # dequeue lane
  # Wired straight between the slice and the east pins, with no register
  # in the top.
  port_budget $core 883 deq_*

  # queue status and request ready
  port_budget $core 650 {qstat_* sched_req_ready}

  # enqueue, allocation, release, register bus and BIST
  port_budget $core 650 {enq_* alloc_* rel_* reg_* bist_*}

  # scan
  # The scan pins carry data only in shift. At speed they keep the 40% of
  # the cycle outside that they have in shift, only so that they stay timed.
  port_budget $core 470 scan_*
}

# reset
# The reset pin is asynchronous, bounded to one clock period from the top's
# reset pin. In scan mode the slice's reset bypass carries it straight into
# the synchronous resets of the registers, so those paths share the period
# with the top, whose distribution to the farthest slice takes up to
# reset_outside. The slice's timing view states the bound as a setup check
# against its clock pin, less the slice's own clock latency, so the top's
# check against that view cannot hold the top's share: the slice leaves it
# free here. Paths to outputs keep the outputs' budgets.
set reset_outside 280
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {$core_period - $reset_outside}] \
  -from [get_ports core_rst_n] -to [all_registers]
# Its release is timed by the reset synchronizer, so the pin has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
