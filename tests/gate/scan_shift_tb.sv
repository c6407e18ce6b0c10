// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  import qm_pkg::*;

  `include "chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int COMPARED_BITS = 128;
  localparam int REPORT_LIMIT = 10;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_CYCLES[c])
      longest = CHAIN_CYCLES[c] > longest ? CHAIN_CYCLES[c] : longest;
    return longest;
  endfunction

  function automatic int shortest_chain();
    int shortest = CHAIN_FLOPS[0];
    foreach (CHAIN_FLOPS[c])
      shortest = CHAIN_FLOPS[c] < shortest ? CHAIN_FLOPS[c] : shortest;
    return shortest;
  endfunction

  localparam int CYCLES = longest_chain() + COMPARED_BITS;

`ifdef TOP_LEVEL
  localparam string LEVEL = "ashland_qm";
  `include "ashland_qm_signals.svh"
  ashland_qm dut (.*);

  // Drive every clock from the tester in phase, as in shift mode
  assign ring_clk = core_clk;
  assign tck = core_clk;
`else
  localparam string LEVEL = "qm_slice";
  `include "qm_slice_signals.svh"
  qm_slice dut (.*);
`endif

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int element_mismatches [ELEMENTS];
  int wrong_elements [CHAINS];
  int reported = 0;

  // Compare every element with the chain definition
  // An element holds the bit shifted in its number of shift cycles ago,
  // complemented where the definition marks it inverted.
  task automatic check_elements(int s);
    logic value [ELEMENTS];
    read_elements(value);
    for (int e = 0; e < ELEMENTS; e++) begin
      automatic int c = ELEMENT_CHAIN[e];
      automatic logic expected = pattern[c][s - ELEMENT_CYCLES[e]] ^ ELEMENT_INVERTED[e];
      if (value[e] !== expected) begin
        if (element_mismatches[e]++ == 0 && reported++ < REPORT_LIMIT)
          $display("%s: chain %0d position %0d holds %b in shift cycle %0d, where the chain definition expects %b from %s",
                   LEVEL, c, ELEMENT_POSITION[e], value[e], s, expected, ELEMENT_NAME[e]);
      end
    end
  endtask

  initial begin
    int failed_chains;

    // Hold the block in shift mode out of reset
    if ($size(scan_in) != CHAINS)
      $fatal(1, "%s: the netlist has %0d scan inputs and the chain definition %0d chains",
             LEVEL, $size(scan_in), CHAINS);
    hold_lanes_idle(1'b0);
`ifdef TOP_LEVEL
    {ring_rst_n, trst_n, tap_tms, tap_tdi} = 4'b1100;
`endif
    core_clk = 0;
    core_rst_n = 1;
    scan_mode = 1;
    scan_en = 1;
    scan_in = '0;
    foreach (pattern[c, s])
      pattern[c][s] = 1'($urandom);
    $display("%s: shifting %0d cycles through %0d chains of %0d to %0d flops", LEVEL, CYCLES, CHAINS,
             shortest_chain(), longest_chain());

    // Shift and compare each chain once it is full
    // Each flop stores its scan input and drives the complement, so a chain
    // of an odd number of flops delivers its input inverted. A falling-edge
    // flop behind a rising-edge one adds no shift cycle.
    for (int s = 0; s < CYCLES; s++) begin
      foreach (scan_in[c])
        scan_in[c] = pattern[c][s];
      #(PERIOD * 2 / 5);
      if (s >= longest_chain())
        check_elements(s);
      foreach (CHAIN_CYCLES[c]) begin
        automatic int length = CHAIN_CYCLES[c];
        if (s >= length && s < length + COMPARED_BITS) begin
          automatic logic expected = pattern[c][s - length] ^ CHAIN_INVERTED[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (reported++ < REPORT_LIMIT)
              $display("%s: chain %0d, shift cycle %0d: scan_out %b, expected %b", LEVEL, c, s,
                       scan_out[c], expected);
          end
        end
      end
      #(PERIOD / 10) core_clk = 1;
      #(PERIOD / 2) core_clk = 0;
      if (s % 200 == 199)
        $display("%s: %0d of %0d shift cycles", LEVEL, s + 1, CYCLES);
    end

    // Report each failing chain
    foreach (element_mismatches[e])
      if (element_mismatches[e] != 0)
        wrong_elements[ELEMENT_CHAIN[e]]++;
    failed_chains = 0;
    foreach (CHAIN_FLOPS[c]) begin
      if (mismatches[c] != 0 || compared[c] != COMPARED_BITS || wrong_elements[c] != 0) begin
        failed_chains++;
        $display("%s: chain %0d of %0d flops: %0d of %0d bits wrong at scan_out, %0d elements disagree with the chain definition",
                 LEVEL, c, CHAIN_FLOPS[c], mismatches[c], compared[c], wrong_elements[c]);
      end
    end
    if (failed_chains != 0)
      $fatal(1, "%s: scan shift FAILED on %0d of %0d chains", LEVEL, failed_chains, CHAINS);
    $display("%s: scan shift passed on %0d chains, %0d bits compared on each, %0d elements matched the chain definition in each of %0d cycles",
             LEVEL, CHAINS, COMPARED_BITS, ELEMENTS, CYCLES - longest_chain());
    $finish;
  end

endmodule
