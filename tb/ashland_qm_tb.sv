// Ashland-QM top-level testbench
`timescale 1ns/1ps

module ashland_qm_tb;

  import qm_pkg::*;
  import qm_model_pkg::*;
  import qm_bench_pkg::*;

  localparam int QUEUES_PER_SLICE = qm_model_pkg::QUEUES_PER_SLICE;
  localparam int CLASSES = qm_model_pkg::CLASSES;

  // slice registers
  localparam logic [7:0] SLICE_INFO = 8'h00;
  localparam logic [7:0] FREE_CELLS = 8'h01;
  localparam logic [7:0] ECC_CELL_CORR = 8'h02;
  localparam logic [7:0] ECC_CELL_UNCORR = 8'h03;
  localparam logic [7:0] ECC_PKT_CORR = 8'h04;
  localparam logic [7:0] ECC_PKT_UNCORR = 8'h05;
  localparam logic [7:0] ECC_INJECT_CELL = 8'h06;
  localparam logic [7:0] ECC_INJECT_PKT = 8'h07;
  localparam logic [7:0] EMPTY_REQUESTS = 8'h08;
  localparam logic [7:0] DROPPED_CELLS = 8'h09;
  localparam logic [7:0] STATUS = 8'h0A;
  localparam logic [7:0] LOST_CELLS = 8'h0B;
  localparam logic [7:0] QUEUE_PACKETS = 8'h40;
  localparam int TOP_TARGET = 8;

  // top registers
  localparam logic [7:0] TOP_STATUS = 8'h00;
  localparam logic [7:0] BLOCK_THRESHOLD = 8'h01;
  localparam logic [7:0] BLOCK_OCCUPANCY = 8'h02;
  localparam logic [7:0] SLICE_THRESHOLD = 8'h08;
  localparam logic [7:0] SLICE_OCCUPANCY = 8'h10;
  localparam logic [7:0] DROPPED_PACKETS = 8'h18;
  localparam logic [7:0] PORT_THRESHOLD = 8'h40;
  localparam logic [7:0] PORT_OCCUPANCY = 8'h80;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h2;
  localparam logic [3:0] IR_BIST_STATUS = 4'h3;
  localparam logic [3:0] IR_BIST_SELECT = 4'h4;
  localparam logic [3:0] IR_BIST_ADDR = 4'h5;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // clocks and resets
  real core_period_ns = 1.176;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic tck = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;
  logic trst_n = 1;

  // ports
  logic [7:0] enq_valid;
  logic [7:0] enq_ready;
  logic [47:0] enq_port;
  logic [23:0] enq_class;
  logic [79:0] enq_cell;
  logic [7:0] enq_start;
  logic [7:0] enq_end;
  logic [111:0] enq_length;
  logic [7:0] alloc_valid;
  logic [7:0] alloc_ready;
  logic [79:0] alloc_cell;
  logic [7:0] deq_valid;
  logic [7:0] deq_ready;
  logic [23:0] deq_port;
  logic [23:0] deq_class;
  logic [79:0] deq_cell;
  logic [7:0] deq_start;
  logic [7:0] deq_end;
  logic [7:0] deq_error;
  logic [7:0] rel_valid;
  logic [7:0] rel_ready;
  logic [79:0] rel_head;
  logic [79:0] rel_tail;
  logic [23:0] rel_port;
  logic [55:0] rel_cells;
  logic [7:0] sched_req_valid;
  logic [7:0] sched_req_ready;
  logic [23:0] sched_req_port;
  logic [23:0] sched_req_class;
  logic [8*QUEUES_PER_SLICE-1:0] qstat_nonempty;
  logic [63:0] qstat_port_ready;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [63:0] ring_out_data;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic [63:0] scan_out;

  ashland_qm dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .tck              (tck),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .trst_n           (trst_n),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_port         (enq_port),
    .enq_class        (enq_class),
    .enq_cell         (enq_cell),
    .enq_start        (enq_start),
    .enq_end          (enq_end),
    .enq_length       (enq_length),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_cell       (alloc_cell),
    .deq_valid        (deq_valid),
    .deq_ready        (deq_ready),
    .deq_port         (deq_port),
    .deq_class        (deq_class),
    .deq_cell         (deq_cell),
    .deq_start        (deq_start),
    .deq_end          (deq_end),
    .deq_error        (deq_error),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_head         (rel_head),
    .rel_tail         (rel_tail),
    .rel_port         (rel_port),
    .rel_cells        (rel_cells),
    .sched_req_valid  (sched_req_valid),
    .sched_req_ready  (sched_req_ready),
    .sched_req_port   (sched_req_port),
    .sched_req_class  (sched_req_class),
    .qstat_nonempty   (qstat_nonempty),
    .qstat_port_ready (qstat_port_ready),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (64'd0),
    .scan_out         (scan_out)
  );

  qm_ingress_agent u_ingress (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_port    (enq_port),
    .enq_class   (enq_class),
    .enq_cell    (enq_cell),
    .enq_start   (enq_start),
    .enq_end     (enq_end),
    .enq_length  (enq_length),
    .alloc_valid (alloc_valid),
    .alloc_ready (alloc_ready),
    .alloc_cell  (alloc_cell)
  );

  qm_egress_agent u_egress (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .deq_valid  (deq_valid),
    .deq_ready  (deq_ready),
    .deq_port   (deq_port),
    .deq_class  (deq_class),
    .deq_cell   (deq_cell),
    .deq_start  (deq_start),
    .deq_end    (deq_end),
    .deq_error  (deq_error),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_head   (rel_head),
    .rel_tail   (rel_tail),
    .rel_port   (rel_port),
    .rel_cells  (rel_cells)
  );

  qm_scheduler_agent #(.QUEUES_PER_SLICE(QUEUES_PER_SLICE)) u_scheduler (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .sched_req_valid  (sched_req_valid),
    .sched_req_ready  (sched_req_ready),
    .sched_req_port   (sched_req_port),
    .sched_req_class  (sched_req_class),
    .qstat_nonempty   (qstat_nonempty),
    .qstat_port_ready (qstat_port_ready)
  );

  qm_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  qm_tap_driver u_tap (
    .tck     (tck),
    .tap_tms (tap_tms),
    .tap_tdi (tap_tdi),
    .tap_tdo (tap_tdo)
  );

  `include "qm_bench_tasks.svh"
  `include "qm_bench_tests.svh"

  // Start the clocks at odd offsets so that no edges line up
  initial begin
    board = new();
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.313;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.071;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #7.459;
    forever #10.0 tck = ~tck;
  end

  // Count core cycles between the edges so that every agent sees one value
  always @(negedge core_clk)
    board.cycle++;

  // Watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 120000;
    #(limit_ns * 1.0);
    $display("BENCH FAIL watchdog expired at %0d ns in %s", limit_ns, test_name);
    $finish;
  end

  // Run the chosen test
  initial begin
    int seed;
    wait (board != null);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, core period %.3f ns", test_name, seed, core_period_ns);

    power_up();
    case (test_name)
      "workload": test_workload();
      "hot_port": test_hot_port();
      "starvation": test_starvation();
      "directed": test_directed();
      "mixed_queue": test_mixed_queue();
      "random_dest": test_random_dest();
      "admission": test_admission();
      "backpressure": test_backpressure();
      "ecc": test_ecc();
      "bist": test_bist();
      "resets": test_resets();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
