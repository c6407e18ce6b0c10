// Bench procedures

  string test_name = "";
  int core_edges_since_release = 100;
  int ring_edges_since_release = 100;
  longint reset_violations = 0;
  int alloc_in_flight = 2;
  realtime core_reset_time = 0;

  // Wait whole core cycles
  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // Assert the resets as an edge, before the first clock edge, so that the asynchronous paths act from any start state
  task automatic power_up();
    #0.05;
    core_rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    board.core_reset();

    // Release each at its minimum length, the core reset last
    // The core domain reads the TAP's start level from its reset on, so the
    // integration notes release the core reset last at power-up.
    fork
      begin
        repeat (4)
          @(posedge tck);
        #0.7;
        trst_n = 1;
      end
      begin
        repeat (4)
          @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1;
      end
      begin
        repeat (16)
          @(posedge core_clk);
        wait (trst_n && ring_rst_n);
        @(posedge core_clk);
        #0.17;
        core_rst_n = 1;
      end
    join
    core_cycles(8);
    u_tap.reset_by_tms();

    // Check that no control output is unknown after reset
    if ($isunknown({enq_ready, alloc_valid, deq_valid, rel_ready, sched_req_ready, qstat_port_ready, qstat_nonempty,
                    ring_in_ready, ring_out_valid, tap_tdo}))
      board.fail("a control output is unknown after reset");
    $display("[%0d] bench: resets released", board.cycle);
  endtask

  // Pulse the core reset for a number of core cycles
  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    #0.11;
    core_rst_n = 0;
    core_reset_time = $realtime;
    board.core_reset();
    repeat (cycles)
      @(posedge core_clk);
    #0.23;
    core_rst_n = 1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(negedge ring_clk);
    #1.1;
    ring_rst_n = 0;
    repeat (cycles)
      @(posedge ring_clk);
    #2.3;
    ring_rst_n = 1;
  endtask

  task automatic pulse_tap_reset(int cycles);
    @(negedge tck);
    #3.3;
    trst_n = 0;
    repeat (cycles)
      @(posedge tck);
    #4.1;
    trst_n = 1;
  endtask

  // Check that nothing is accepted while the core side is in reset or its synchronizer holds
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_edges_since_release = 0;
    else if (core_edges_since_release < 100)
      core_edges_since_release++;
    if (!core_rst_n || core_edges_since_release <= 2) begin
      if (enq_ready != 0 || rel_ready != 0 || sched_req_ready != 0 || alloc_valid != 0 || deq_valid != 0
          || qstat_port_ready != 0) begin
        reset_violations++;
        if (reset_violations <= 4)
          board.fail($sformatf("core port ready or valid during core reset (enq_ready %02h rel_ready %02h sched_req_ready %02h alloc_valid %02h deq_valid %02h)",
                               enq_ready, rel_ready, sched_req_ready, alloc_valid, deq_valid));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_edges_since_release = 0;
    else if (ring_edges_since_release < 100)
      ring_edges_since_release++;
    if ((!ring_rst_n || ring_edges_since_release <= 2) && (ring_in_ready || ring_out_valid)) begin
      reset_violations++;
      if (reset_violations <= 4)
        board.fail("ring port ready or valid during ring reset");
    end
  end

  // register ring access
  task automatic reg_access(input bit write, input int target, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    bit lost;
    u_ring.access(write, {target[3:0], address}, wdata, rdata, error, lost);
    if (lost)
      board.fail($sformatf("ring access to target %0d register %02h was lost", target, address));
  endtask

  task automatic reg_write(int target, logic [7:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    reg_access(1, target, address, wdata, rdata, error);
    if (error)
      board.fail($sformatf("ring write to target %0d register %02h answered with error", target, address));
  endtask

  task automatic reg_read(input int target, input logic [7:0] address, output logic [31:0] rdata);
    bit error;
    reg_access(0, target, address, 32'h0, rdata, error);
    if (error)
      board.fail($sformatf("ring read of target %0d register %02h answered with error", target, address));
  endtask

  task automatic expect_reg(int target, logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(target, address, value);
    if ((value & mask) !== (expected & mask))
      board.fail($sformatf("%s: target %0d register %02h reads %08h, expected %08h", what, target, address, value & mask,
                           expected & mask));
  endtask

  // traffic plans
  function automatic qm_plan plan_packet(int source, int global_port, int traffic_class, int length, int gap = 0);
    qm_plan plan;
    plan = new(global_port, traffic_class, length, gap);
    plan.may_drop = board.drops_allowed;
    u_ingress.plans[source].push_back(plan);
    return plan;
  endfunction

  // Lengths run to 16,383 bytes, so a 64-cell packet is one byte short of 64 full cells
  function automatic int random_length(int min_cells, int max_cells);
    int cells;
    int length;
    cells = $urandom_range(max_cells, min_cells);
    length = (cells - 1) * CELL_BYTES + $urandom_range(CELL_BYTES, 1);
    return length > 16383 ? 16383 : length;
  endfunction

  function automatic int full_length(int cells);
    return cells * CELL_BYTES > 16383 ? 16383 : cells * CELL_BYTES;
  endfunction

  function automatic void scheduler_all(bit on);
    u_scheduler.enabled = on ? 8'hFF : 8'h00;
    foreach (u_scheduler.port_mask[s])
      u_scheduler.port_mask[s] = 8'hFF;
  endfunction

  // Wait until every planned packet has left and been released
  task automatic drain(string what, int limit = 20000);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    u_ingress.running = 1;
    scheduler_all(1);
    u_egress.hold_releases = 0;
    while (!(u_ingress.idle() && board.packets_waiting() == 0 && board.ports_busy() == 0 && u_egress.idle())
           && waited < limit) begin
      core_cycles(1);
      waited++;

      // Settle the packets that admission dropped once the block shows every queue empty
      if (u_ingress.idle() && board.ports_sending() == 0 && qstat_nonempty == 0 && u_egress.idle())
        quiet++;
      else
        quiet = 0;
      if (quiet == 40)
        board.settle_drops();

      // Report requests that were never served once nothing else is left
      if (quiet == 200 && board.packets_waiting() == 0) begin
        board.fail($sformatf("%s: %0d accepted requests were never served", what, board.unserved_requests()));
        board.forget_requests();
      end
    end
    if (waited >= limit)
      board.fail($sformatf("%s: no drain in %0d cycles (%0d packets queued, %0d ports busy)", what, limit,
                           board.packets_waiting(), board.ports_busy()));
    core_cycles(16);
    $display("[%0d] bench: %s drained", board.cycle, what);
  endtask

  // Compare each slice's free count with the model
  task automatic check_free_cells(string what);
    int saved_percent;

    // Stop taking pointers so that the writer's count stands still while the ring reads
    saved_percent = u_ingress.alloc_ready_percent;
    u_ingress.alloc_ready_percent = 0;
    core_cycles(4);
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] value;
      int expected;
      reg_read(s, FREE_CELLS, value);
      expected = board.slices[s].pool.free_count;
      if (int'(value[10:0]) > expected || int'(value[10:0]) < expected - alloc_in_flight)
        board.fail($sformatf("%s: slice %0d FREE_CELLS %0d, expected %0d less up to %0d in the allocation FIFO", what, s,
                             value[10:0], expected, alloc_in_flight));
    end
    u_ingress.alloc_ready_percent = saved_percent;
    $display("[%0d] bench: %s free counts checked", board.cycle, what);
  endtask

  // Clear the slice counters by writing them
  task automatic clear_slice_counters(int s);
    reg_write(s, ECC_CELL_CORR, 0);
    reg_write(s, ECC_CELL_UNCORR, 0);
    reg_write(s, ECC_PKT_CORR, 0);
    reg_write(s, ECC_PKT_UNCORR, 0);
    reg_write(s, EMPTY_REQUESTS, 0);
    reg_write(s, DROPPED_CELLS, 0);
    reg_write(s, LOST_CELLS, 0);
  endtask

  // End the run with the verdict
  task automatic finish_run();
    core_cycles(8);
    if (u_ring.passing.size() != 0)
      board.fail($sformatf("%0d flits for other nodes never left the ring", u_ring.passing.size()));
    if (u_scheduler.port_rule_breaks > 0)
      board.fail($sformatf("bench sent %0d requests to ports that were not ready", u_scheduler.port_rule_breaks));
    $display("FIGURE cycles %0d", board.cycle);
    if (board.latency_samples > 0)
      $display("FIGURE idle_dequeue_latency_cycles %0d", board.max_latency);
    $display("bench: %0d packets in, %0d out, %0d dropped, %0d cells lost, %0d link errors, %0d latency samples",
             board.enqueued_packets, board.dequeued_packets, board.dropped_packets, board.lost_cells,
             board.error_cells, board.latency_samples);
    if (board.latency_samples > 0 && board.max_latency > 6)
      board.fail($sformatf("idle dequeue latency %0d cycles, above 6", board.max_latency));
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", board.errors, board.first_error);
    $finish;
  endtask
