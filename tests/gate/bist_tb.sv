// Memory BIST testbench
`timescale 1ns/1ps
module bist_tb;

  import qm_pkg::*;

  localparam realtime CORE_PERIOD = 1176ps;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime TCK_PERIOD = 20ns;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 4;
  localparam int MACROS = SLICES * 8;
  localparam int STATUS_POLLS = 20;
  localparam logic [31:0] IDCODE = 32'h0A51_D0C1;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h2;
  localparam logic [3:0] IR_BIST_STATUS = 4'h3;
  localparam logic [3:0] IR_BIST_SELECT = 4'h4;
  localparam logic [3:0] IR_BIST_ADDR = 4'h5;

  `include "ashland_qm_signals.svh"
  ashland_qm dut (.*);

  qm_tap_driver u_tap (
    .tck     (tck),
    .tap_tms (tap_tms),
    .tap_tdi (tap_tdi),
    .tap_tdo (tap_tdo)
  );

  initial core_clk = 0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial ring_clk = 0;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  initial tck = 0;
  always #(TCK_PERIOD / 2) tck = ~tck;

  int errors = 0;

  // Dump the activity of the March C- run
  // The window opens at the slices' start pulse and closes once every slice
  // is done, so that the TAP reads around it do not dilute the rates. The
  // power analysis reads the file up to the closing time. Only the nets of
  // the top and of each slice are dumped, because the cells' insides slow
  // the run about fifty times and the analysis takes each pin from its net.
  string activity_file;
  realtime window_start;
  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      @(posedge dut.u_slice0.bist_start);
      window_start = $realtime;
      $dumpfile(activity_file);
      $dumpvars(1, dut);
      $dumpvars(1, dut.u_slice0, dut.u_slice1, dut.u_slice2, dut.u_slice3, dut.u_slice4, dut.u_slice5, dut.u_slice6,
                dut.u_slice7);
      wait (dut.u_slice0.bist_done && dut.u_slice1.bist_done && dut.u_slice2.bist_done && dut.u_slice3.bist_done &&
            dut.u_slice4.bist_done && dut.u_slice5.bist_done && dut.u_slice6.bist_done && dut.u_slice7.bist_done);
      @(posedge core_clk);
      $dumpflush;
      $display("ashland_qm: bist: activity of %0.1f ns to %0.1f ns in %s", window_start, $realtime, activity_file);
      $dumpoff;
    end
  end

  // Count and show one fault
  task automatic fail(string message);
    errors++;
    $display("ashland_qm: bist: %s", message);
  endtask

  // Load an instruction and check its capture
  task automatic load_instruction(logic [3:0] code);
    logic [3:0] captured;
    u_tap.scan_ir(code, captured);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR gave %b for instruction %h", captured, code));
  endtask

  // Exchange a data register under an instruction
  task automatic exchange(logic [3:0] code, int length, logic [127:0] data_in, output logic [127:0] data_out);
    load_instruction(code);
    u_tap.scan_dr(data_in, length, data_out);
  endtask

  initial begin
    logic [127:0] data;
    logic [65:0] status;
    int polls;
    int failed_macros;

`ifdef PLANT_STUCK_WORD
    // Plant a stuck bit in every macro
    qm_memory_defects_pkg::stuck_planted[0] = 1'b1;
    qm_memory_defects_pkg::stuck_word[0] = 7'(`PLANT_STUCK_WORD);
    qm_memory_defects_pkg::stuck_bit[0] = 6'd5;
    qm_memory_defects_pkg::stuck_value[0] = 1'b1;
    $display("ashland_qm: bist: bit 5 of word %0d stuck at 1 in every macro", `PLANT_STUCK_WORD);
`endif

    // Reset every domain with its clock running
    hold_lanes_idle(1'b0);
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    core_rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n = 1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        trst_n = 1;
      end
    join
    repeat (32) @(posedge core_clk);
    u_tap.reset_by_tms();

    // Check the TAP through IDCODE
    exchange(IR_IDCODE, 32, '0, data);
    if (data[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads %h, expected %h", data[31:0], IDCODE));
    $display("ashland_qm: bist: TAP reads IDCODE %h", data[31:0]);

    // Check that no result is shown before the start
    exchange(IR_BIST_STATUS, 66, '0, data);
    if (data[0] !== 1'b0)
      fail($sformatf("done reads %b before the start", data[0]));

    // Start March C- on all macros
    exchange(IR_BIST_START, 1, 128'h1, data);
    $display("ashland_qm: bist: started at %0.1f ns", $realtime);

    // Check that the lanes leave service
    repeat (40) @(posedge core_clk);
    if (enq_ready !== '0 || rel_ready !== '0 || sched_req_ready !== '0 || alloc_valid !== '0 || deq_valid !== '0)
      fail("a lane is still in service after the start");

    // Poll until done
    polls = 0;
    do begin
      exchange(IR_BIST_STATUS, 66, '0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < STATUS_POLLS);
    status = data[65:0];
    if (status[0] !== 1'b1)
      $fatal(1, "ashland_qm: bist: not done after %0d status reads (status %h): FAILED", polls, status);
    $display("ashland_qm: bist: done after %0d status reads, any fail %b, fail bits %h", polls, status[1],
             status[65:2]);
    if (status[1] !== 1'b0)
      fail("the any-fail bit is set");

    // Read each macro's result
    failed_macros = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      exchange(IR_BIST_SELECT, 6, 128'(macro), data);
      exchange(IR_BIST_SELECT, 6, 128'(macro), data);
      if (data[5:0] !== 6'(macro))
        fail($sformatf("BIST_SELECT reads %0d after loading %0d", data[5:0], macro));
      exchange(IR_BIST_ADDR, 8, '0, data);
      if (status[2 + macro] !== 1'b0 || data[7] !== 1'b0) begin
        failed_macros++;
        fail($sformatf("macro %0d (slice %0d, macro %0d) failed: status bit %b, BIST_ADDR %b, first failing word %0d",
                       macro, macro / 8, macro % 8, status[2 + macro], data[7], data[6:0]));
      end
      if (macro % 16 == 15)
        $display("ashland_qm: bist: %0d of %0d macros read", macro + 1, MACROS);
    end

    if (errors != 0)
      $fatal(1, "ashland_qm: bist: FAILED with %0d faults, %0d of %0d macros failing", errors, failed_macros,
             MACROS);
    $display("ashland_qm: bist passed on all %0d macros", MACROS);
    $finish;
  end

endmodule
