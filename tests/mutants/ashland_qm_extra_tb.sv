// Ashland-QM extra testbench
`timescale 1ns/1ps

module ashland_qm_extra_tb;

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

  // Read every link counter of one slice and expect no error since the last clear
  task automatic expect_clean_links(int s, string what);
    expect_reg(s, ECC_CELL_CORR, 32'hFFFF, 0, {what, ": corrected cell links"});
    expect_reg(s, ECC_CELL_UNCORR, 32'hFFFF, 0, {what, ": uncorrectable cell links"});
    expect_reg(s, ECC_PKT_CORR, 32'hFFFF, 0, {what, ": corrected packet links"});
    expect_reg(s, ECC_PKT_UNCORR, 32'hFFFF, 0, {what, ": uncorrectable packet links"});
    expect_reg(s, LOST_CELLS, 32'hFFFF_FFFF, 0, {what, ": lost cells and packets"});
    expect_reg(s, STATUS, 32'hF, 32'h1, {what, ": slice status"});
  endtask

  // Traffic through every slice past its fresh cells, with no link error allowed
  task automatic test_link_count();
    int packets;
    core_cycles(64);
    packets = 240;

    // Rotate every source over the slices, ports and classes
    $display("[%0d] link count: %0d packets from each source, 1 to 12 cells", board.cycle, packets);
    for (int i = 0; i < SOURCES; i++)
      for (int k = 0; k < packets; k++)
        void'(plan_packet(i, ((i + k) % SLICES) * PORTS_PER_SLICE + (k / SLICES + i) % PORTS_PER_SLICE,
                          (k / 3) % CLASSES, random_length(1, 12)));
    drain("link count traffic");

    // Make sure that every slice went through its 1,024 fresh cells and into reused ones
    for (int s = 0; s < SLICES; s++) begin
      $display("[%0d] link count: slice %0d took %0d cells", board.cycle, s, board.enqueued_cells[s]);
      if (board.enqueued_cells[s] < 1200)
        board.fail($sformatf("link count: slice %0d took only %0d cells", s, board.enqueued_cells[s]));
    end

    // No injection was armed and the memories are clean, so no read may find an error
    for (int s = 0; s < SLICES; s++)
      expect_clean_links(s, $sformatf("link count: slice %0d", s));
    $display("[%0d] link count: link counters read", board.cycle);
    check_free_cells("link count");
  endtask

  // Claims for one port of each slice while the lanes are held, and the packets that they find
  int held_classes[8] = '{1, 1, 2, 0, 3, 1, 2, 0};
  int held_cells[8] = '{5, 2, 1, 3, 2, 1, 2, 1};

  // Fill the current packet and all four request places of one engine in every slice, then let the lanes go
  task automatic held_lanes_round(int round);
    longint accepted_before[SLICES];
    int fewest;
    scheduler_all(0);
    for (int k = 0; k < SLICES; k++) begin
      int port;
      port = (round + k) % PORTS_PER_SLICE;
      foreach (held_classes[i])
        void'(plan_packet((k + held_classes[i]) % SOURCES, k * PORTS_PER_SLICE + port, held_classes[i],
                          held_cells[i] * CELL_BYTES - 3 * i));
    end
    wait_ingress_idle();

    // Hold the lanes, then claim each port's packets against its status bit
    u_egress.ready_hold = 8'hFF;
    for (int k = 0; k < SLICES; k++) begin
      board.started_queues[k].delete();
      foreach (held_classes[i])
        push_request(k, (round + k) % PORTS_PER_SLICE, held_classes[i], 1);
      u_scheduler.port_mask[k] = 8'h00;
      accepted_before[k] = u_scheduler.accepted[k];
    end
    board.log_starts = 1;
    u_scheduler.enabled = 8'hFF;
    core_cycles(80);

    // An engine holds its current packet and four places, so at least five claims get in
    fewest = $size(held_classes);
    for (int k = 0; k < SLICES; k++) begin
      if (u_scheduler.accepted[k] - accepted_before[k] < fewest)
        fewest = int'(u_scheduler.accepted[k] - accepted_before[k]);
      if (u_scheduler.accepted[k] - accepted_before[k] < 5)
        board.fail($sformatf("held lanes: round %0d, slice %0d took %0d claims for port %0d while its lane was held", round, k,
                             u_scheduler.accepted[k] - accepted_before[k], (round + k) % PORTS_PER_SLICE));
    end
    $display("[%0d] held lanes: round %0d, at least %0d of %0d claims taken in every slice while the lanes were held",
             board.cycle, round, fewest, $size(held_classes));

    // Let the lanes go and compare the packets started with the claims
    u_egress.ready_hold = 8'h00;
    for (int k = 0; k < SLICES; k++)
      wait_directed(k, "held lanes");
    core_cycles(120);
    board.log_starts = 0;
    for (int k = 0; k < SLICES; k++) begin
      int port;
      port = (round + k) % PORTS_PER_SLICE;
      if (board.started_queues[k].size() != $size(held_classes))
        board.fail($sformatf("held lanes: round %0d, slice %0d started %0d packets for %0d claims", round, k,
                             board.started_queues[k].size(), $size(held_classes)));
      foreach (held_classes[i])
        if (i < board.started_queues[k].size() && board.started_queues[k][i] != port * CLASSES + held_classes[i])
          board.fail($sformatf("held lanes: round %0d, slice %0d served queue %0d for claim %0d of queue %0d", round, k,
                               board.started_queues[k][i], i, port * CLASSES + held_classes[i]));
    end
    drain($sformatf("held lanes, round %0d", round));
  endtask

  // Every port of every slice in turn
  task automatic test_held_lanes();
    core_cycles(64);
    u_ingress.running = 1;
    for (int round = 0; round < PORTS_PER_SLICE; round++) begin
      $display("[%0d] held lanes: round %0d, slice k holds port (%0d + k) mod 8", board.cycle, round, round);
      held_lanes_round(round);
    end
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(s, EMPTY_REQUESTS, 32'hFFFF, 0, "held lanes: requests that found an empty queue");
      expect_clean_links(s, $sformatf("held lanes: slice %0d", s));
    end
    check_free_cells("held lanes");
  endtask

  // Fail the link to the third packet of a queue under one claim, and link a fourth packet at an offset from that claim
  task automatic claim_over_failed_link(int s, int port, int traffic_class, int offset, output int lost);
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] value;
    qm_queue_model target_queue;
    int queue_index;
    int expected;
    queue_index = port * CLASSES + traffic_class;
    target_queue = board.slices[s].queues[queue_index];
    scheduler_all(0);
    u_scheduler.port_mask[s] = 8'h00;
    reg_read(s, LOST_CELLS, lost_before);

    // Park two packets and link a third behind them with a double error in its link
    void'(plan_packet(2, s * PORTS_PER_SLICE + port, traffic_class, CELL_BYTES - 17));
    void'(plan_packet(2, s * PORTS_PER_SLICE + port, traffic_class, 2 * CELL_BYTES - 5));
    wait_ingress_idle();
    reg_write(s, ECC_INJECT_PKT, 32'h0001_0001);
    void'(plan_packet(2, s * PORTS_PER_SLICE + port, traffic_class, 3 * CELL_BYTES - 40));
    wait_ingress_idle();

    // Claim the head alone, which reads the failed link, and send the fourth packet at the offset
    fork
      begin
        core_cycles(offset + 16);
        void'(plan_packet(3, s * PORTS_PER_SLICE + port, traffic_class, 2 * CELL_BYTES - 11));
      end
      begin
        core_cycles(16);
        push_request(s, port, traffic_class, 0);
        u_scheduler.enabled[s] = 1'b1;
      end
    join
    wait_directed(s, "claim over a failed link");
    core_cycles(60);
    u_scheduler.enabled[s] = 1'b0;

    // The third packet is lost, and the fourth either with it or kept behind the head
    reg_read(s, LOST_CELLS, lost_after);
    lost = int'(lost_after[31:16]) - int'(lost_before[31:16]);
    $display("[%0d] failed link: fourth packet sent %0d cycles from the claim, %0d packets lost", board.cycle, offset, lost);
    if (lost < 1 || lost > 2)
      board.fail($sformatf("failed link: %0d packets lost behind one failed link at offset %0d", lost, offset));
    if (target_queue.waiting[2].size() == 2)
      board.mark_lost(target_queue.waiting[2][1]);
    else
      board.fail($sformatf("failed link: %0d packets of source 2 left in queue %0d at offset %0d", target_queue.waiting[2].size(),
                           queue_index, offset));
    if (lost == 2 && target_queue.waiting[3].size() == 1)
      board.mark_lost(target_queue.waiting[3][0]);

    // The queue holds the head that stayed and the fourth packet if it was kept
    expected = target_queue.count();
    reg_read(s, QUEUE_PACKETS + 8'(queue_index), value);
    if (int'(value[10:0]) != expected)
      board.fail($sformatf("failed link: queue %0d of slice %0d holds %0d packets at offset %0d, expected %0d", queue_index, s,
                           value[10:0], offset, expected));
    drain($sformatf("claim over a failed link at offset %0d", offset));
    expect_reg(s, QUEUE_PACKETS + 8'(queue_index), 32'h7FF, 0, "failed link: queue after the drain");
  endtask

  // Sweep the fourth packet across the failure, then refill a queue behind its kept head and aim a link at that head
  task automatic test_failed_link();
    int lost;
    bit kept_seen;
    int first_kept;
    int kept_head;
    core_cycles(64);
    u_ingress.running = 1;
    kept_seen = 0;
    first_kept = 0;

    // Slice 0, queue 25 (port 6, class 1)
    $display("[%0d] failed link: slice 0 queue 25, fourth packet swept across the failure", board.cycle);
    for (int offset = -8; offset <= 5; offset++) begin
      claim_over_failed_link(0, 6, 1, offset, lost);
      if (lost == 1 && !kept_seen) begin
        kept_seen = 1;
        first_kept = offset;
      end
      if (lost == 2 && kept_seen)
        board.fail($sformatf("failed link: fourth packet lost at offset %0d after it was kept at offset %0d", offset, first_kept));
    end

    // Check that the sweep crossed the failure
    if (!kept_seen)
      board.fail("failed link: the fourth packet was lost at every offset, so the sweep ended before the failure");
    else if (first_kept == -8)
      board.fail("failed link: the fourth packet was kept at every offset, so the sweep started after the failure");
    else
      $display("[%0d] failed link: fourth packet lost up to offset %0d and kept from offset %0d on", board.cycle,
               first_kept - 1, first_kept);

    // Slice 6, queue 18 (port 4, class 2)
    refill_after_failed_link(6, 4, 2, kept_head);
    read_link_of_kept_head(6, kept_head);
  endtask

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

  // watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 40000;
    #(limit_ns * 1.0);
    $display("BENCH FAIL watchdog expired at %0d ns in %s", limit_ns, test_name);
    $finish;
  end

  // Run the chosen test
  initial begin
    int seed;
    wait (board != null);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "link_count";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("extra bench: test %s, seed %0d, core period %.3f ns", test_name, seed, core_period_ns);

    power_up();
    case (test_name)
      "link_count": test_link_count();
      "held_lanes": test_held_lanes();
      "failed_link": test_failed_link();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
