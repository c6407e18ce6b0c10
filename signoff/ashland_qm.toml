# Ashland-QM top sign-off

include = ["signoff/ashland_qm.limits.toml", "$bump_sources"]
design = "design.json"

# A full sign-off passes -D bump_sources=build/ashland_qm/power/bumps.toml,
# which scripts/bump_sources.tcl writes from the placed DEF. A missing
# include stops the whole configuration, so until the top is placed the
# include names the limits file again, which is read only once.
[vars]
bump_sources = "signoff/ashland_qm.limits.toml"

[files]
synth = "build/ashland_qm/synth/ashland_qm.v"
def = "build/ashland_qm/final/ashland_qm.def"
gds = "build/ashland_qm/final/ashland_qm.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ashland_qm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ashland_qm.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ashland_qm.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ashland_qm.bist.sdc"]

# ports at speed and in shift, beside the specification's
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# slice
[[macro]]
name = "qm_slice"
lef = "build/qm_slice/abstract/qm_slice.lef"
gds = "build/qm_slice/final/qm_slice.gds"
lib = { slow = "build/qm_slice/abstract/qm_slice_slow.lib", typical = "build/qm_slice/abstract/qm_slice_typical.lib", fast = "build/qm_slice/abstract/qm_slice_fast.lib" }

# link macro
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/qm_memory_defects_pkg.sv", "sim/fakeregfile_128x64.sv"]

# bench aimed at the survivors of the main bench; it does not count at a release
[[extra_bench]]
top = "ashland_qm_extra_tb"
files = [
  "model/qm_model_pkg.sv",
  "tb/qm_bench_pkg.sv",
  "tb/qm_egress_agent.sv",
  "tb/qm_ingress_agent.sv",
  "tb/qm_ring_master.sv",
  "tb/qm_scheduler_agent.sv",
  "tb/qm_tap_driver.sv",
  "tests/mutants/ashland_qm_extra_tb.sv",
]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=link_count",
  "+test=held_lanes",
  "+test=failed_link",
  "+test=held_lanes +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
]

# The link macro's model stands for the kit's macro and is not the design's RTL.
[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "simulation model of the kit's link macro, which the design instantiates and does not implement"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement; the top segment of each chain then drives its slice's scan input, which the slice reads only while scan_en is high"

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the chain stitching puts a lockup latch at every change of clock domain and at every crossing between a slice and the top"

# resets
# Each slice takes the raw core reset into a reset synchronizer of its own,
# which the slice's own sign-off checks.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*.core_rst_n"]
modes = ["func", "bist"]
reason = "each slice synchronizes the raw core reset itself, which the slice's crossing check verifies"

# A slice's timing view keeps the arcs of its scan-mode reset bypass from
# core_rst_n into its port handshakes, which case analysis at the top cannot
# close inside the view.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["g_admission*.u_admission.g_out_entry*.entry_q*", "g_admission*.u_admission.g_out_entry*.u_out_entry_gate.u_gate*",
      "g_admission*.u_admission.u_out_last_gate.u_gate*", "g_admission*.u_admission.out_used_q*", "u_rel_path.g_lane*.u_fifo.*",
      "u_alloc_path.g_lane*.u_fifo.*", "u_rel_path.release_valid*", "u_sched_path.port_ready_q*", "u_sched_path.request_ready_q*"]
modes = ["func", "bist"]
reason = "these registers, and the clock gates of the admission output entries, take the slices' handshake outputs, which the raw core reset reaches only along each slice's scan-mode bypass; scan_mode at 0 closes it inside the slice, as the slice's crossing check and the top's flat timing show"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each raw reset reaches only reset synchronizers, the slices' included. The raw core reset also has one on ring_clk, which holds the ring node's acknowledge synchronizer clear and its responses back while the core domain is in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronizers, and the tester drives the reset pins as data"

# register ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_q*"]
reason = "four-phase request level, synchronized in the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.head_q*"]
reason = "write flag, address and write data, held while the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_q*"]
gated_by = ["u_ring_core_reset.second_stage_q*"]
reason = "four-phase acknowledge level, synchronized in the ring node, whose synchronizer the core reset synchronized to ring_clk clears"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_q*", "u_reg_bridge.error_q*"]
reason = "read data and error, held while the synchronized acknowledge is high"

# TAP and core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_level_q*"]
reason = "BIST start level, synchronized in the BIST controller"

[[crossing]]
scheme = "static"
from = ["u_tap.select_q*"]
reason = "BIST macro select, written through the TAP and static while a result is read"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done_q*"]
reason = "BIST done level, synchronized in the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail_q*", "u_bist_ctrl.addr_valid_q*", "u_bist_ctrl.fail_addr_q*"]
reason = "BIST results, static once done is set and masked in the TAP by the synchronized done"
