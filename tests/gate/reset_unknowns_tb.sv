// Reset unknowns testbench
`timescale 1ns/1ps
module reset_unknowns_tb;

  import qm_pkg::*;

  localparam realtime CORE_PERIOD = 1176ps;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime TCK_PERIOD = 20ns;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 64;
  localparam int REPORT_LIMIT = 20;

`ifdef TOP_LEVEL
  localparam string LEVEL = "ashland_qm";
  `include "ashland_qm_signals.svh"
  ashland_qm dut (.*);

  initial ring_clk = 0;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  initial tck = 0;
  always #(TCK_PERIOD / 2) tck = ~tck;
`else
  localparam string LEVEL = "qm_slice";
  `include "qm_slice_signals.svh"
  qm_slice dut (.*);
`endif

  initial core_clk = 0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  int unknown_cycles = 0;
  int reported = 0;

  int unknown_bits;
  int checked_bits;
  int unknown_outputs [string];

  // Count and name the unknown bits of one output
  task automatic report(string name, logic [511:0] value, int width, int cycle);
    checked_bits += width;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        string bit_name = $sformatf("%s[%0d]", name, i);
        unknown_bits++;
        if (!unknown_outputs.exists(bit_name) && reported++ < REPORT_LIMIT)
          $display("%s: %s is %b from cycle %0d after reset", LEVEL, bit_name, value[i], cycle);
        unknown_outputs[bit_name]++;
      end
    end
  endtask

  // Check every control output
  task automatic check_controls(int cycle);
    report("enq_ready", 512'(enq_ready), $bits(enq_ready), cycle);
    report("alloc_valid", 512'(alloc_valid), $bits(alloc_valid), cycle);
    report("deq_valid", 512'(deq_valid), $bits(deq_valid), cycle);
    report("deq_error", 512'(deq_error), $bits(deq_error), cycle);
    report("rel_ready", 512'(rel_ready), $bits(rel_ready), cycle);
    report("sched_req_ready", 512'(sched_req_ready), $bits(sched_req_ready), cycle);
    report("qstat_nonempty", 512'(qstat_nonempty), $bits(qstat_nonempty), cycle);
    report("qstat_port_ready", 512'(qstat_port_ready), $bits(qstat_port_ready), cycle);
`ifdef TOP_LEVEL
    report("ring_in_ready", 512'(ring_in_ready), 1, cycle);
    report("ring_out_valid", 512'(ring_out_valid), 1, cycle);
    report("tap_tdo", 512'(tap_tdo), 1, cycle);
`else
    report("reg_ack", 512'(reg_ack), 1, cycle);
    report("bist_done", 512'(bist_done), 1, cycle);
    report("bist_fail", 512'(bist_fail), $bits(bist_fail), cycle);
    report("bist_fail_addr", 512'(bist_fail_addr), $bits(bist_fail_addr), cycle);
`endif
  endtask

  initial begin
    // Start from unknown state with every reset asserted
    // Lanes are idle and their fields unknown, so no field may reach a
    // control output.
    hold_lanes_idle(1'bx);
    scan_en = 0;
    scan_mode = 0;
    scan_in = 'x;
    core_rst_n = 0;
`ifdef TOP_LEVEL
    ring_rst_n = 0;
    trst_n = 0;
    tap_tms = 1;
    tap_tdi = 1'bx;
`endif
    $display("%s: resets held for their minimum length", LEVEL);

    // Release each reset after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1;
        $display("%s: core reset released at %0.1f ns", LEVEL, $realtime);
      end
`ifdef TOP_LEVEL
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1;
        $display("%s: ring reset released at %0.1f ns", LEVEL, $realtime);
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        #(TCK_PERIOD / 4) trst_n = 1;
        $display("%s: TAP reset released at %0.1f ns", LEVEL, $realtime);
      end
`endif
    join

    // Watch the control outputs before every core clock edge
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(posedge core_clk);
      #(CORE_PERIOD * 9 / 10);
      unknown_bits = 0;
      checked_bits = 0;
      check_controls(cycle);
      if (unknown_bits != 0)
        unknown_cycles++;
      if (cycle == 0)
        $display("%s: watching %0d control output bits for %0d core cycles", LEVEL, checked_bits, WATCH_CYCLES);
    end

    foreach (unknown_outputs[name])
      $display("%s: %s unknown in %0d cycles", LEVEL, name, unknown_outputs[name]);
    if (unknown_cycles != 0)
      $fatal(1, "%s: control outputs unknown in %0d of %0d cycles after reset: FAILED", LEVEL, unknown_cycles,
             WATCH_CYCLES);
    $display("%s: no control output unknown in %0d cycles after reset, passed", LEVEL, WATCH_CYCLES);
    $finish;
  end

endmodule
