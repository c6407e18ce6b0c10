// Bench tests

  // Snapshot of the per-slice cell counts
  longint enqueued_mark[SLICES];
  longint dequeued_mark[SLICES];

  task automatic mark_counts();
    foreach (enqueued_mark[s]) begin
      enqueued_mark[s] = board.enqueued_cells[s];
      dequeued_mark[s] = board.dequeued_cells[s];
    end
  endtask

  // Sustained workload at one common, aligned packet length per window
  task automatic test_workload();
    int lengths[3] = '{1, 2, 36};
    real enqueue_low;
    real dequeue_low;
    enqueue_low = 1.0e9;
    dequeue_low = 1.0e9;
    core_cycles(64);
    foreach (lengths[w]) begin
      int cells;
      int packets;
      cells = lengths[w];
      packets = (2800 + cells - 1) / cells;

      // Rotate every source over the slices and every slice over its ports
      u_ingress.aligned = 1;
      for (int i = 0; i < SOURCES; i++)
        for (int k = 0; k < packets; k++) begin
          int slice;
          int port;
          slice = (i + k) % SLICES;
          port = (k / SLICES + i) % PORTS_PER_SLICE;
          void'(plan_packet(i, slice * PORTS_PER_SLICE + port, (k / (SLICES * PORTS_PER_SLICE)) % CLASSES,
                            cells * CELL_BYTES));
        end
      $display("[%0d] workload: window at %0d cells a packet", board.cycle, cells);

      // Build a backlog, then let the scheduler in
      u_ingress.running = 1;
      core_cycles(300);
      scheduler_all(1);
      core_cycles(300);

      // Measure a steady window
      mark_counts();
      core_cycles(2000);
      for (int s = 0; s < SLICES; s++) begin
        real enqueue_rate;
        real dequeue_rate;
        enqueue_rate = real'(board.enqueued_cells[s] - enqueued_mark[s]) / 2000.0;
        dequeue_rate = real'(board.dequeued_cells[s] - dequeued_mark[s]) / 2000.0;
        if (enqueue_rate < enqueue_low)
          enqueue_low = enqueue_rate;
        if (dequeue_rate < dequeue_low)
          dequeue_low = dequeue_rate;
        $display("[%0d] workload: %0d cells, slice %0d enqueue %.4f dequeue %.4f cells per cycle", board.cycle, cells,
                 s, enqueue_rate, dequeue_rate);
      end
      drain($sformatf("workload at %0d cells", cells));
      u_ingress.aligned = 0;
      u_ingress.clear_plans();
    end
    $display("FIGURE enqueue_cells_per_cycle %.4f", enqueue_low);
    $display("FIGURE dequeue_cells_per_cycle %.4f", dequeue_low);
    if (enqueue_low < 1.0 || dequeue_low < 1.0)
      board.fail($sformatf("workload rate below one cell per cycle (enqueue %.4f, dequeue %.4f)", enqueue_low, dequeue_low));
    check_free_cells("workload");
  endtask

  // One port streaming jumbo packets
  task automatic test_hot_port();
    real hot_rate;
    core_cycles(64);

    // Prefill the port, then stream it
    $display("[%0d] hot port: slice 2 port 5, 36-cell packets", board.cycle);
    for (int k = 0; k < 40; k++)
      void'(plan_packet(3, 2 * PORTS_PER_SLICE + 5, k % CLASSES, 36 * CELL_BYTES));
    u_ingress.running = 1;
    core_cycles(300);
    u_scheduler.port_mask[2] = 8'h20;
    u_scheduler.enabled = 8'h04;
    core_cycles(150);
    mark_counts();
    core_cycles(720);
    hot_rate = real'(board.dequeued_cells[2] - dequeued_mark[2]) / 720.0;
    $display("FIGURE hot_port_cells_per_cycle %.4f", hot_rate);
    if (hot_rate < 1.0)
      board.fail($sformatf("hot port streams %.4f cells per cycle", hot_rate));
    drain("hot port");
    check_free_cells("hot port");
    test_eight_ports_streaming();
    test_single_cell_stream();
    test_streaming_ready_holes();
  endtask

  // Every port of slice 7 inside a long packet, with two more packets queued behind each
  task automatic test_eight_ports_streaming();
    longint accepted_before;
    int waited;
    int low_run;
    int low_longest;
    $display("[%0d] hot port: all eight ports of slice 7 streaming 36-cell packets", board.cycle);
    scheduler_all(0);
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      for (int k = 0; k < 3; k++)
        void'(plan_packet(p, 7 * PORTS_PER_SLICE + p, k, 36 * CELL_BYTES));
    wait_ingress_idle();

    // No port nears its end within 200 cycles and the lane stays open, so ready falls only for single cycles and every request gets in
    accepted_before = u_scheduler.accepted[7];
    waited = 0;
    low_run = 0;
    low_longest = 0;
    u_scheduler.enabled = 8'h80;
    while (u_scheduler.accepted[7] - accepted_before < 3 * PORTS_PER_SLICE && waited < 200) begin
      core_cycles(1);
      waited++;
      low_run = sched_req_ready[7] ? 0 : low_run + 1;
      if (low_run > low_longest)
        low_longest = low_run;
    end
    $display("[%0d] hot port: slice 7 took %0d requests in %0d cycles, sched_req_ready low for at most %0d cycles in a row",
             board.cycle, u_scheduler.accepted[7] - accepted_before, waited, low_longest);
    if (u_scheduler.accepted[7] - accepted_before < 3 * PORTS_PER_SLICE)
      board.fail($sformatf("eight ports streaming: slice 7 took only %0d of %0d requests in %0d cycles",
                           u_scheduler.accepted[7] - accepted_before, 3 * PORTS_PER_SLICE, waited));
    drain("eight ports streaming");
  endtask

  // Longest run of cycles with sched_req_ready low while every port of a slice streams 36-cell packets
  localparam int STREAMING_READY_LOW_LIMIT = 40;

  // Idle cycles before a source starts its next packet, at a chance of 0.3 in every cycle
  function automatic int start_gap();
    int gap;
    gap = 0;
    while ($urandom_range(9) >= 3)
      gap++;
    return gap;
  endfunction

  // Four sources into random ports of slice 3, with a random queue of a ready port requested in every cycle
  task automatic test_streaming_ready_holes();
    int s;
    int low_run;
    int low_longest;
    int low_cycles;
    int sources;
    longint cells;
    s = 3;
    sources = 4;
    $display("[%0d] hot port: four sources into random ports of slice %0d, 36-cell packets requested at random",
             board.cycle, s);
    scheduler_all(0);

    // Open the slice and port thresholds so that admission drops nothing
    write_threshold(SLICE_THRESHOLD + 8'(s), 4095);
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      write_threshold(PORT_THRESHOLD + 8'(s * PORTS_PER_SLICE + p), 2047);

    // Plan more packets than the window takes, each after its own start gap
    for (int i = 0; i < sources; i++) begin
      u_ingress.pause[i] = start_gap();
      for (int k = 0; k < 40; k++)
        void'(plan_packet(i, s * PORTS_PER_SLICE + $urandom_range(PORTS_PER_SLICE - 1), $urandom_range(CLASSES - 1),
                          36 * CELL_BYTES, start_gap()));
    end
    core_cycles(600);

    // Request at random and time the runs of sched_req_ready low
    u_scheduler.random_pick = 1;
    u_scheduler.enabled = 8'(1 << s);
    mark_counts();
    low_run = 0;
    low_longest = 0;
    low_cycles = 0;
    repeat (3000) begin
      @(negedge core_clk);
      if (sched_req_ready[s]) begin
        low_run = 0;
      end else begin
        low_run++;
        low_cycles++;
      end
      if (low_run > low_longest)
        low_longest = low_run;
    end
    cells = board.dequeued_cells[s] - dequeued_mark[s];
    $display("[%0d] hot port: slice %0d sched_req_ready low for at most %0d cycles in a row, %0d of 3000 cycles in all, %0d cells sent",
             board.cycle, s, low_longest, low_cycles, cells);
    $display("FIGURE streaming_ready_low_run_cycles %0d", low_longest);
    if (low_longest > STREAMING_READY_LOW_LIMIT)
      board.fail($sformatf("streaming ready: sched_req_ready of slice %0d low for %0d cycles in a row, above %0d", s,
                           low_longest, STREAMING_READY_LOW_LIMIT));

    // Stop the sources, then restore the scheduler, gaps and thresholds
    u_ingress.clear_plans();
    u_scheduler.random_pick = 0;
    drain("streaming ready");
    for (int i = 0; i < sources; i++)
      u_ingress.pause[i] = 0;
    write_threshold(SLICE_THRESHOLD + 8'(s), SLICE_THRESHOLD_RESET);
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      write_threshold(PORT_THRESHOLD + 8'(s * PORTS_PER_SLICE + p), PORT_THRESHOLD_RESET);
  endtask

  // One queue of one-cell packets, requested in every cycle in which its port is ready
  task automatic test_single_cell_stream();
    int s;
    int port;
    int settle;
    int window;
    int low_cycles;
    longint cells;
    s = 1;
    port = 6;
    $display("[%0d] hot port: slice %0d port %0d, one queue of one-cell packets", board.cycle, s, port);
    scheduler_all(0);

    // Send one-cell packets from one source for 300 cycles, and keep sending through the window
    settle = 32;
    window = 240;
    for (int k = 0; k < 300 + settle + window + 40; k++)
      void'(plan_packet(2, s * PORTS_PER_SLICE + port, 1, CELL_BYTES));
    core_cycles(300);

    // Request the queue whenever the port is ready, with no spacing between requests
    u_scheduler.lag = 0;
    u_scheduler.port_mask[s] = 8'(1 << port);
    u_scheduler.enabled = 8'(1 << s);

    // Wait out the request path and the first status round trips, then count
    core_cycles(settle);
    @(negedge core_clk);
    mark_counts();
    low_cycles = 0;
    repeat (window) begin
      @(negedge core_clk);
      if (!qstat_port_ready[s * PORTS_PER_SLICE + port])
        low_cycles++;
    end
    cells = board.dequeued_cells[s] - dequeued_mark[s];
    $display("[%0d] hot port: one-cell stream sent %0d cells in %0d cycles (%.4f per cycle), port ready low in %0d cycles",
             board.cycle, cells, window, real'(cells) / real'(window), low_cycles);
    if (low_cycles != 0)
      board.fail($sformatf("one-cell stream: qstat_port_ready of slice %0d port %0d low in %0d of %0d cycles", s, port,
                           low_cycles, window));
    if (cells < window)
      board.fail($sformatf("one-cell stream: slice %0d port %0d sent %0d cells in %0d cycles, not one per cycle", s, port,
                           cells, window));

    // Return to spaced requests only while the backlog is deep, so that no request finds the queue empty
    while (board.slices[s].queued_packets() > 16)
      core_cycles(1);
    u_scheduler.lag = 4;
    drain("one-cell stream");
  endtask

  // Port 0 inside a jumbo packet while ports 1 to 3 take one-cell packets
  task automatic test_starvation();
    int wait_max;
    core_cycles(64);
    $display("[%0d] starvation: slice 0 port 0 against ports 1 to 3", board.cycle);
    for (int k = 0; k < 3; k++)
      void'(plan_packet(0, 0, k, 36 * CELL_BYTES - 100));
    for (int i = 1; i < SOURCES; i++)
      for (int k = 0; k < 40; k++)
        void'(plan_packet(i, 1 + (i + k) % 3, (k / 3) % CLASSES, 64));
    u_ingress.running = 1;
    core_cycles(400);
    board.max_wait = 0;
    u_scheduler.port_mask[0] = 8'h0F;
    u_scheduler.enabled = 8'h01;
    core_cycles(300);

    // Mixed lengths on ports 4 to 7 beside the same contest
    for (int i = 1; i < SOURCES; i++)
      for (int k = 0; k < 6; k++)
        void'(plan_packet(i, 4 + (i + k) % 4, k % CLASSES, random_length(1, 12)));
    void'(plan_packet(0, 0, 3, 36 * CELL_BYTES));
    drain("starvation");
    wait_max = board.max_wait;
    $display("FIGURE max_continuing_wait_cycles %0d", wait_max);
    check_free_cells("starvation");
  endtask

  // Directed cases: first cells of idle ports, neighbouring link entries, empty requests
  task automatic test_directed();
    logic [31:0] value;
    core_cycles(64);

    // Request all eight idle ports back to back
    $display("[%0d] directed: eight idle ports of slice 3 back to back", board.cycle);
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      void'(plan_packet(p, 3 * PORTS_PER_SLICE + p, p % CLASSES, 3 * CELL_BYTES));
    u_ingress.running = 1;
    core_cycles(120);
    begin
      longint accepted_before;
      longint start;
      accepted_before = u_scheduler.accepted[3];
      start = board.cycle;
      u_scheduler.enabled = 8'h08;
      while (u_scheduler.accepted[3] - accepted_before < PORTS_PER_SLICE && board.cycle - start < 60)
        core_cycles(1);
      $display("[%0d] directed: eight requests accepted within %0d cycles", board.cycle, board.cycle - start);
    end
    core_cycles(40);
    $display("[%0d] directed: eight idle ports, worst first cell after %0d cycles", board.cycle, board.max_latency);
    drain("eight idle ports");

    // Start one port among seven streaming
    $display("[%0d] directed: one new port of slice 4 among seven streaming", board.cycle);
    scheduler_all(0);
    for (int p = 0; p < 7; p++)
      for (int k = 0; k < 2; k++)
        void'(plan_packet(p, 4 * PORTS_PER_SLICE + p, k, 36 * CELL_BYTES));
    void'(plan_packet(7, 4 * PORTS_PER_SLICE + 7, 2, 2 * CELL_BYTES));
    core_cycles(600);
    u_scheduler.port_mask[4] = 8'h7F;
    u_scheduler.enabled = 8'h10;
    core_cycles(60);
    u_scheduler.port_mask[4] = 8'hFF;
    core_cycles(60);
    $display("[%0d] directed: new port among seven, worst first cell so far %0d cycles", board.cycle, board.max_latency);
    drain("one new port");

    // Link a packet into a queue while its only packet is claimed, at several offsets
    $display("[%0d] directed: enqueue and claim of one queue together", board.cycle);
    for (int offset = 0; offset < 12; offset++) begin
      scheduler_all(0);
      void'(plan_packet(0, 2 * PORTS_PER_SLICE, 0, CELL_BYTES));
      core_cycles(40);
      void'(plan_packet(1, 2 * PORTS_PER_SLICE, 0, 2 * CELL_BYTES));
      core_cycles(offset);
      u_scheduler.port_mask[2] = 8'h01;
      u_scheduler.enabled = 8'h04;
      drain($sformatf("claim and link at offset %0d", offset));
    end

    // Send requests that find their queue empty
    $display("[%0d] directed: requests to empty queues of slice 7", board.cycle);
    scheduler_all(0);
    reg_write(7, EMPTY_REQUESTS, 0);
    for (int k = 0; k < 5; k++) begin
      qm_scheduler_request request;
      request.port = k;
      request.traffic_class = k % CLASSES;
      u_scheduler.directed[7].push_back(request);
    end
    u_scheduler.enabled = 8'h80;
    core_cycles(80);
    if (u_scheduler.directed[7].size() != 0)
      board.fail("directed: empty-queue requests were not all accepted");
    expect_reg(7, EMPTY_REQUESTS, 32'hFFFF, 5, "directed: requests that found an empty queue");
    scheduler_all(0);

    // Count one more in every slice, and clear each counter by its own address alone
    $display("[%0d] directed: an empty request in every slice, and the counter clear", board.cycle);
    for (int k = 0; k < SLICES; k++) begin
      push_request(k, k, 2, 0);
      u_scheduler.port_mask[k] = 8'h00;
    end
    u_scheduler.enabled = 8'hFF;
    for (int k = 0; k < SLICES; k++)
      wait_directed(k, "empty request in every slice");
    core_cycles(20);
    scheduler_all(0);
    for (int k = 0; k < SLICES; k++) begin
      reg_write(k, SLICE_INFO, 0);
      expect_reg(k, EMPTY_REQUESTS, 32'hFFFF, k == 7 ? 6 : 1, "directed: empty requests after a write to SLICE_INFO");
      reg_write(k, EMPTY_REQUESTS, 0);
      expect_reg(k, EMPTY_REQUESTS, 32'hFFFF, 0, "directed: empty requests after their clear");
    end

    // Unmapped words read 0, and read-only registers ignore writes
    expect_reg(3, 8'h20, 32'hFFFF_FFFF, 0, "directed: unmapped slice word");
    expect_reg(TOP_TARGET, 8'h30, 32'hFFFF_FFFF, 0, "directed: unmapped top word");
    reg_write(3, SLICE_INFO, 32'h0);
    expect_reg(3, SLICE_INFO, 32'hFFFF, {8'(CLASSES), 8'(QUEUES_PER_SLICE)}, "directed: SLICE_INFO after a write");

    test_neighbour_entries();
    test_back_to_back_claims();
    test_requests_past_port_ready();
    test_first_packet_behind_full_lane();
    check_free_cells("directed");
  endtask

  // Wait until the directed requests of a slice are all accepted
  task automatic wait_directed(int s, string what, int limit = 2000);
    int waited;
    waited = 0;
    while (u_scheduler.directed[s].size() > 0 && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (u_scheduler.directed[s].size() > 0)
      board.fail($sformatf("%s: %0d directed requests not accepted in %0d cycles", what, u_scheduler.directed[s].size(), limit));
  endtask

  // Wait until every planned packet has entered the block
  task automatic wait_ingress_idle();
    while (!u_ingress.idle())
      core_cycles(1);
    core_cycles(20);
  endtask

  // Queue one directed request
  task automatic push_request(int s, int port, int traffic_class, bit ignore_port_ready);
    qm_scheduler_request request;
    request.port = port;
    request.traffic_class = traffic_class;
    request.ignore_port_ready = ignore_port_ready;
    u_scheduler.directed[s].push_back(request);
  endtask

  // Claim every queue four times in a row, with packets of different lengths
  task automatic test_back_to_back_claims();
    int lengths[4] = '{1, 3, 2, 4};
    $display("[%0d] directed: every queue claimed four times back to back", board.cycle);
    scheduler_all(0);

    // Fill each queue from one source, so that its order is known
    for (int k = 0; k < SLICES; k++)
      for (int q = 0; q < QUEUES_PER_SLICE; q++)
        for (int i = 0; i < 4; i++)
          void'(plan_packet((q + k) % SOURCES, k * PORTS_PER_SLICE + q / CLASSES, q % CLASSES,
                            lengths[(i + q) % 4] * CELL_BYTES - 5));
    wait_ingress_idle();

    // Request each queue four times in a row, the ports taking turns
    for (int k = 0; k < SLICES; k++) begin
      for (int c = 0; c < CLASSES; c++)
        for (int p = 0; p < PORTS_PER_SLICE; p++)
          repeat (4)
            push_request(k, p, c, 0);
      u_scheduler.port_mask[k] = 8'h00;
    end
    u_scheduler.enabled = 8'hFF;
    for (int k = 0; k < SLICES; k++)
      wait_directed(k, "back-to-back claims");
    core_cycles(100);
    for (int k = 0; k < SLICES; k++) begin
      if (board.slices[k].queued_packets() != 0)
        board.fail($sformatf("back-to-back claims: %0d packets of slice %0d left unclaimed", board.slices[k].queued_packets(), k));
      expect_reg(k, EMPTY_REQUESTS, 32'hFFFF, 0, "back-to-back claims: requests that found an empty queue");
    end
    drain("back-to-back claims");
  endtask

  // Send requests for one busy port of each slice whatever its status bit. They wait in the slice and are served in order.
  task automatic test_requests_past_port_ready();
    int classes[12] = '{3, 3, 3, 3, 3, 3, 0, 1, 2, 3, 0, 1};
    int expected[$];
    longint accepted_before[SLICES];
    $display("[%0d] directed: requests for a busy port of each slice against its status bit", board.cycle);
    scheduler_all(0);
    for (int k = 0; k < SLICES; k++) begin
      int port;
      port = (k + 7) % PORTS_PER_SLICE;
      for (int i = 0; i < 8; i++)
        void'(plan_packet(k, k * PORTS_PER_SLICE + port, 3, 3 * CELL_BYTES));
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < 2; i++)
          void'(plan_packet((k + 1 + c) % SOURCES, k * PORTS_PER_SLICE + port, c, 2 * CELL_BYTES));
    end
    wait_ingress_idle();

    // Hold the lanes so that no port can finish a packet while the requests pile up
    u_egress.ready_hold = 8'hFF;
    foreach (classes[i])
      expected.push_back(classes[i]);
    for (int k = 0; k < SLICES; k++) begin
      board.started_queues[k].delete();
      foreach (classes[i])
        push_request(k, (k + 7) % PORTS_PER_SLICE, classes[i], 1);
      u_scheduler.port_mask[k] = 8'h00;
      accepted_before[k] = u_scheduler.accepted[k];
    end
    board.log_starts = 1;
    u_scheduler.enabled = 8'hFF;
    core_cycles(80);
    for (int k = 0; k < SLICES; k++)
      $display("[%0d] directed: slice %0d took %0d of %0d requests while its lane was held, sched_req_ready %0d", board.cycle, k,
               u_scheduler.accepted[k] - accepted_before[k], $size(classes), sched_req_ready[k]);

    // Release the lanes and compare the packets started with the requests
    u_egress.ready_hold = 8'h00;
    for (int k = 0; k < SLICES; k++)
      wait_directed(k, "requests past port ready");
    core_cycles(120);
    board.log_starts = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (board.started_queues[k].size() != expected.size())
        board.fail($sformatf("requests past port ready: slice %0d started %0d packets for %0d requests", k,
                             board.started_queues[k].size(), expected.size()));
      foreach (expected[i])
        if (i < board.started_queues[k].size()
            && board.started_queues[k][i] != (k + 7) % PORTS_PER_SLICE * CLASSES + expected[i])
          board.fail($sformatf("requests past port ready: slice %0d served queue %0d for request %0d of class %0d", k,
                               board.started_queues[k][i], i, expected[i]));
      expect_reg(k, EMPTY_REQUESTS, 32'hFFFF, 0, "requests past port ready: requests that found an empty queue");
    end
    drain("requests past port ready");
  endtask

  // Claim a packet for an idle port while the lane is full. sched_req_ready stays low until its first cell can go.
  task automatic test_first_packet_behind_full_lane();
    $display("[%0d] directed: first packets behind a full lane", board.cycle);
    for (int round = 0; round < PORTS_PER_SLICE; round++) begin
      int high[SLICES];
      scheduler_all(0);
      for (int k = 0; k < SLICES; k++) begin
        void'(plan_packet(k, k * PORTS_PER_SLICE + (round + k + 4) % PORTS_PER_SLICE, 0, 12 * CELL_BYTES));
        void'(plan_packet((k + 4) % SOURCES, k * PORTS_PER_SLICE + (round + k) % PORTS_PER_SLICE, 1, 2 * CELL_BYTES));
      end
      wait_ingress_idle();

      // Start a long packet on one port of each slice and let the lanes fill
      u_egress.ready_hold = 8'hFF;
      for (int k = 0; k < SLICES; k++) begin
        push_request(k, (round + k + 4) % PORTS_PER_SLICE, 0, 0);
        u_scheduler.port_mask[k] = 8'h00;
      end
      u_scheduler.enabled = 8'hFF;
      for (int k = 0; k < SLICES; k++)
        wait_directed(k, "first packet behind a full lane");
      core_cycles(20);

      // Claim the packet of another port, then watch the scheduler lanes
      for (int k = 0; k < SLICES; k++)
        push_request(k, (round + k) % PORTS_PER_SLICE, 1, 0);
      for (int k = 0; k < SLICES; k++)
        wait_directed(k, "first packet behind a full lane");
      core_cycles(7);
      high = '{default: 0};
      repeat (20) begin
        @(posedge core_clk);
        for (int k = 0; k < SLICES; k++)
          if (sched_req_ready[k])
            high[k]++;
      end
      for (int k = 0; k < SLICES; k++)
        if (high[k] != 0)
          board.fail($sformatf("first packet behind a full lane: sched_req_ready of slice %0d high in %0d of 20 cycles while port %0d waited",
                               k, high[k], (round + k) % PORTS_PER_SLICE));
      u_egress.ready_hold = 8'h00;
      drain($sformatf("first packets behind a full lane, round %0d", round));
    end
  endtask

  // Packets of mixed lengths from every source into one queue
  task automatic test_mixed_queue();
    logic [31:0] value;
    core_cycles(64);

    // Fill the queue and read its packet count
    $display("[%0d] order: twenty packets into slice 1 queue 9", board.cycle);
    for (int k = 0; k < 20; k++)
      void'(plan_packet(k % SOURCES, 1 * PORTS_PER_SLICE + 2, 1, random_length(1, 8)));
    u_ingress.running = 1;
    core_cycles(300);
    expect_reg(1, QUEUE_PACKETS + 8'(2 * CLASSES + 1), 32'h7FF, 20, "order: packets in queue 9");
    if (!qstat_nonempty[1 * QUEUES_PER_SLICE + 2 * CLASSES + 1])
      board.fail("order: queue 9 of slice 1 not shown as holding a packet");
    drain("order prefill");

    // Send mixed lengths from all sources at once. The thresholds are raised so that the backlog of one port is never dropped.
    $display("[%0d] order: mixed lengths from eight sources", board.cycle);
    write_threshold(PORT_THRESHOLD + 8'd10, 1023);
    write_threshold(SLICE_THRESHOLD + 8'd1, 1023);
    u_ingress.gap_percent = 10;
    for (int i = 0; i < SOURCES; i++)
      for (int k = 0; k < 8; k++)
        void'(plan_packet(i, 1 * PORTS_PER_SLICE + 2, 1, random_length(1, 64)));
    drain("order mixed");
    u_ingress.gap_percent = 0;
    write_threshold(PORT_THRESHOLD + 8'd10, PORT_THRESHOLD_RESET);
    write_threshold(SLICE_THRESHOLD + 8'd1, SLICE_THRESHOLD_RESET);
    check_free_cells("order");
  endtask

  // Neighbouring entries of one word written and read in the same cycle
  task automatic test_neighbour_entries();
    int words[int][$];
    int lower[$];
    int upper[$];
    u_ingress.hold_limit = 160;
    core_cycles(200);

    // Split the held pointers of slice 6 by word, low lanes to one packet, high lanes to the other
    for (int k = 0; k < u_ingress.held[6].size(); k++)
      words[u_ingress.held[6][k] >> 2].push_back(u_ingress.held[6][k]);
    foreach (words[w])
      if (words[w].size() >= 2 && lower.size() < 24)
        for (int k = 0; k < words[w].size(); k++)
          if (k < words[w].size() / 2)
            lower.push_back(words[w][k]);
          else
            upper.push_back(words[w][k]);
    $display("[%0d] neighbours: %0d and %0d cells sharing words", board.cycle, lower.size(), upper.size());

    // Walk one packet while the other is written, at several offsets
    for (int offset = 0; offset < 12 && lower.size() >= 4 && upper.size() >= 4; offset++) begin
      qm_plan first;
      qm_plan second;
      int size;
      size = lower.size() < upper.size() ? lower.size() : upper.size();
      size = size > 8 ? 8 : size;
      scheduler_all(0);
      first = plan_packet(0, 6 * PORTS_PER_SLICE + 1, 0, size * CELL_BYTES);
      for (int k = 0; k < size; k++)
        first.cells.push_back(lower[k]);
      core_cycles(40);
      u_scheduler.enabled = 8'h40;
      second = plan_packet(1, 6 * PORTS_PER_SLICE + 2, 0, size * CELL_BYTES, 0);
      for (int k = 0; k < size; k++)
        second.cells.push_back(upper[k]);
      u_ingress.pause[1] = offset;
      drain($sformatf("neighbours at offset %0d", offset));

      // Take the same cells again once they come back
      lower.delete();
      upper.delete();
      words.delete();
      core_cycles(100);
      for (int k = 0; k < u_ingress.held[6].size(); k++)
        words[u_ingress.held[6][k] >> 2].push_back(u_ingress.held[6][k]);
      foreach (words[w])
        if (words[w].size() >= 2 && lower.size() < 24)
          for (int k = 0; k < words[w].size(); k++)
            if (k < words[w].size() / 2)
              lower.push_back(words[w][k]);
            else
              upper.push_back(words[w][k]);
    end
    u_ingress.hold_limit = 40;
  endtask

  // Random destinations at full offered load
  task automatic test_random_dest();
    longint total;
    real rate;
    board.drops_allowed = 1;
    core_cycles(64);
    for (int i = 0; i < SOURCES; i++)
      for (int k = 0; k < 2600; k++)
        void'(plan_packet(i, $urandom_range(PORTS - 1), $urandom_range(CLASSES - 1), random_length(1, 1)));
    $display("[%0d] random: every source offers a cell every cycle to a random slice", board.cycle);
    scheduler_all(1);
    u_ingress.running = 1;
    core_cycles(400);
    mark_counts();
    core_cycles(2000);
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += board.enqueued_cells[s] - enqueued_mark[s];
      $display("[%0d] random: slice %0d accepted %.4f cells per cycle", board.cycle, s,
               real'(board.enqueued_cells[s] - enqueued_mark[s]) / 2000.0);
    end
    rate = real'(total) / (2000.0 * SLICES);
    $display("FIGURE random_enqueue_cells_per_cycle %.4f", rate);
    if (rate < 0.92)
      board.fail($sformatf("random destinations accepted %.4f cells per cycle per slice", rate));
    u_ingress.clear_plans();
    drain("random");
    test_incast_wait();
    check_free_cells("random");
  endtask

  // Every source streaming into slice 7, so that all eight of its queues in the crossbar stay full
  task automatic test_incast_wait();
    int stalled[SOURCES];
    int longest[SOURCES];
    int taken[SOURCES];
    int limit;
    $display("[%0d] random: eight sources streaming one-cell packets into slice 7", board.cycle);

    // Hold enough pointers of slice 7 that no source goes without one, which would hide its wait
    u_ingress.hold_limit = 160;
    core_cycles(140);
    for (int i = 0; i < SOURCES; i++)
      for (int k = 0; k < 120; k++)
        void'(plan_packet(i, 7 * PORTS_PER_SLICE + (i + k) % PORTS_PER_SLICE, k % CLASSES, 64));
    scheduler_all(1);
    u_ingress.running = 1;
    core_cycles(40);

    // A plain round-robin choice in every eighth cycle reaches each of the eight sources within 64 cycles. The
    // limit adds the ingress register and the queue in front of the arbiter.
    limit = 64 + 16;
    stalled = '{default: 0};
    longest = '{default: 0};
    taken = '{default: 0};
    repeat (500) begin
      @(posedge core_clk);
      for (int i = 0; i < SOURCES; i++) begin
        stalled[i] = (enq_valid[i] && !enq_ready[i]) ? stalled[i] + 1 : 0;
        if (stalled[i] > longest[i])
          longest[i] = stalled[i];
        if (enq_valid[i] && enq_ready[i])
          taken[i]++;
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      $display("[%0d] random: source %0d sent %0d cells into slice 7 in 500 cycles, held off for at most %0d cycles in a row",
               board.cycle, i, taken[i], longest[i]);
      if (taken[i] == 0)
        board.fail($sformatf("incast onto slice 7: source %0d sent no cell", i));
      if (longest[i] > limit)
        board.fail($sformatf("incast onto slice 7: source %0d waited %0d cycles for enq_ready, above %0d", i, longest[i], limit));
    end
    u_ingress.clear_plans();
    u_ingress.hold_limit = 40;
    drain("incast onto slice 7");
  endtask

  // Run register traffic on the ring beside the data traffic. A ring reset may abandon an access.
  task automatic ring_traffic(int accesses);
    for (int k = 0; k < accesses; k++) begin
      logic [31:0] value;
      bit error;
      bit lost;
      int s;
      s = $urandom_range(SLICES - 1);
      u_ring.send_passing({1'b0, 1'b0, 1'b0, 6'(1 + $urandom_range(62)), 12'($urandom), 11'd0, 32'($urandom)});
      u_ring.access(0, {4'(s), SLICE_INFO}, 0, value, error, lost);
      if (!lost && (error || value[7:0] != 8'(QUEUES_PER_SLICE) || value[15:8] != 8'(CLASSES)))
        board.fail($sformatf("slice %0d SLICE_INFO reads %08h error %0d", s, value, error));
      u_ring.send_passing({1'b1, 1'b1, 1'b0, 6'(1 + $urandom_range(62)), 12'($urandom), 11'd0, 32'($urandom)});
      u_ring.access(0, {4'(s), QUEUE_PACKETS + 8'($urandom_range(QUEUES_PER_SLICE - 1))}, 0, value, error, lost);
      if (!lost && (error || value[31:11] != 0))
        board.fail($sformatf("slice %0d QUEUE_PACKETS reads %08h error %0d", s, value, error));
    end
  endtask

  // Send a request with passing flits right behind it, which must leave after its response
  task automatic ring_burst(int s);
    logic [31:0] value;
    bit error;
    bit lost;
    longint passed_before;
    while (u_ring.passing.size() != 0)
      @(posedge ring_clk);
    passed_before = u_ring.passed_total;
    fork
      u_ring.access(0, {4'(s), SLICE_INFO}, 0, value, error, lost);
      for (int k = 0; k < 3; k++)
        u_ring.send_passing({1'b0, 1'b1, 1'b0, 6'(1 + $urandom_range(62)), 12'($urandom), 11'd0, 32'($urandom)});
    join
    if (lost || error || value[7:0] != 8'(QUEUES_PER_SLICE))
      board.fail($sformatf("ring burst: slice %0d SLICE_INFO reads %08h error %0d", s, value, error));
    if (!lost && u_ring.last_response_passed != passed_before)
      board.fail($sformatf("ring burst: %0d flits sent after a request left ahead of its response",
                           u_ring.last_response_passed - passed_before));
  endtask

  // Backpressure on every valid/ready lane
  task automatic test_backpressure();
    core_cycles(64);
    u_egress.ready_percent = 60;
    u_egress.release_gap_percent = 30;
    u_ingress.alloc_ready_percent = 70;
    u_ingress.gap_percent = 20;
    u_scheduler.request_percent = 70;
    u_ring.out_ready_percent = 50;
    u_ring.gap_percent = 30;
    for (int i = 0; i < SOURCES; i++)
      for (int k = 0; k < 30; k++)
        void'(plan_packet(i, $urandom_range(PORTS - 1), $urandom_range(CLASSES - 1), random_length(1, 20)));
    $display("[%0d] backpressure: random stalls on every lane", board.cycle);
    scheduler_all(1);
    u_ingress.running = 1;
    ring_traffic(12);
    for (int k = 0; k < 4; k++)
      ring_burst(k);
    drain("backpressure");
    u_egress.ready_percent = 100;
    u_egress.release_gap_percent = 0;
    u_ingress.alloc_ready_percent = 100;
    u_ingress.gap_percent = 0;
    u_scheduler.request_percent = 100;
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(s, EMPTY_REQUESTS, 32'hFFFF, 0, "backpressure: requests that found an empty queue");
      expect_reg(s, DROPPED_CELLS, 32'hFFFF, 0, "backpressure: dropped cells");
    end
    check_free_cells("backpressure");
    u_ring.out_ready_percent = 100;
    u_ring.gap_percent = 0;
    test_chains();
  endtask

  // Allocation walks long chains while one-cell packets are released
  task automatic test_chains();
    real dequeue_rate;
    real stall_share;
    longint offers;
    longint stalls;
    longint finished;
    longint released;
    core_cycles(64);

    // Park one-cell packets on ports 1 to 7 of slice 5
    $display("[%0d] chains: 300 one-cell packets parked on slice 5", board.cycle);
    scheduler_all(0);
    for (int k = 0; k < 300; k++)
      void'(plan_packet(k % SOURCES, 5 * PORTS_PER_SLICE + 1 + k % 7, (k / 7) % CLASSES, 100));
    u_ingress.running = 1;
    core_cycles(500);

    // Cycle 64-cell packets through port 0 so that the free list holds long chains
    $display("[%0d] chains: 64-cell packets through port 0", board.cycle);
    for (int k = 0; k < 6; k++)
      void'(plan_packet(0, 5 * PORTS_PER_SLICE, k % CLASSES, full_length(64)));
    u_scheduler.port_mask[5] = 8'h01;
    u_scheduler.enabled = 8'h20;
    core_cycles(700);

    // Release one-cell packets at full rate while 64-cell packets keep arriving
    $display("[%0d] chains: one-cell releases beside 64-cell enqueues", board.cycle);
    for (int k = 0; k < 8; k++)
      void'(plan_packet(0, 5 * PORTS_PER_SLICE, k % CLASSES, full_length(64)));
    u_egress.release_delay_min = 1;
    u_egress.release_delay_max = 3;
    u_scheduler.port_mask[5] = 8'hFF;
    core_cycles(50);
    offers = u_egress.release_offers[5];
    stalls = u_egress.release_stalls[5];
    finished = u_egress.finished_packets[5];
    released = u_egress.released_packets[5];
    mark_counts();
    core_cycles(400);
    dequeue_rate = real'(board.dequeued_cells[5] - dequeued_mark[5]) / 400.0;
    stall_share = real'(u_egress.release_stalls[5] - stalls) / real'(u_egress.release_offers[5] - offers + 1);
    finished = u_egress.finished_packets[5] - finished;
    released = u_egress.released_packets[5] - released;
    $display("FIGURE chain_dequeue_cells_per_cycle %.4f", dequeue_rate);
    $display("[%0d] chains: %0d packets ended and %0d released, release lane stalled in %.1f%% of its offers", board.cycle,
             finished, released, 100.0 * stall_share);
    if (dequeue_rate < 0.9)
      board.fail($sformatf("chains: slice 5 dequeued %.4f cells per cycle", dequeue_rate));
    if (released + 16 < finished)
      board.fail($sformatf("chains: releases fell behind (%0d of %0d packets)", released, finished));
    u_egress.release_delay_min = 4;
    u_egress.release_delay_max = 16;
    drain("chains");
    check_free_cells("chains");
  endtask

  // One SEC-DED injection on a cell link of one port, followed by a clean packet on that port
  task automatic inject_cell_link(logic [15:0] mask, int port, string what);
    logic [31:0] value;
    secded_result_t outcome;
    bit double_error;
    int s;
    s = 6;

    // Ask the model what the mask does to a link
    outcome = cell_link_decode(cell_link_encode(1'b0, 10'h2A5) ^ mask);
    double_error = outcome.uncorrectable;
    if (!double_error && outcome.data[10:0] != {1'b0, 10'h2A5})
      board.fail($sformatf("ecc: model miscorrects mask %04h", mask));
    clear_slice_counters(s);
    scheduler_all(0);
    $display("[%0d] ecc: %s", board.cycle, what);

    // Stop releases so that no chain join takes the mask
    u_egress.hold_releases = 1;
    reg_write(s, ECC_INJECT_CELL, 32'(mask));
    reg_read(s, ECC_INJECT_CELL, value);
    if (!value[31] || value[15:0] != mask)
      board.fail($sformatf("ecc: %s injection reads %08h", what, value));

    // Send a packet whose first link write takes the mask
    board.errors_expected = double_error;
    void'(plan_packet(1, s * PORTS_PER_SLICE + port, 0, 4 * CELL_BYTES));
    core_cycles(60);
    reg_read(s, ECC_INJECT_CELL, value);
    if (value[31])
      board.fail($sformatf("ecc: %s injection still armed after the write", what));
    void'(plan_packet(1, s * PORTS_PER_SLICE + port, 0, 2 * CELL_BYTES));
    drain(what);
    board.errors_expected = 0;

    // Check the counters. A corrected link is counted by the walk and again when allocation reuses its chain.
    reg_read(s, ECC_CELL_CORR, value);
    if (double_error ? value[15:0] != 0 : value[15:0] < 1 || value[15:0] > 2)
      board.fail($sformatf("ecc: %s counted %0d corrected cell links", what, value[15:0]));
    reg_read(s, ECC_CELL_UNCORR, value);
    if (double_error ? value[15:0] < 1 || value[15:0] > 2 : value[15:0] != 0)
      board.fail($sformatf("ecc: %s counted %0d uncorrectable cell links", what, value[15:0]));
    if (double_error) begin
      expect_reg(s, LOST_CELLS, 32'hFFFF_FFFF, 3, {"ecc: lost cells after ", what});
      expect_reg(s, STATUS, 32'h8, 32'h8, {"ecc: uncorrectable flag after ", what});
    end else
      expect_reg(s, LOST_CELLS, 32'hFFFF_FFFF, 0, {"ecc: lost cells after ", what});
  endtask

  // Wait for the directed requests of a slice to be accepted, and return the cycle of the last
  task automatic wait_accepted(int s, string what, output longint cycle);
    int waited;
    waited = 0;
    while (u_scheduler.directed[s].size() > 0 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_scheduler.directed[s].size() > 0)
      board.fail($sformatf("%s: request not accepted in %0d cycles", what, waited));
    cycle = u_scheduler.accepted_cycle[s];
  endtask

  // Cut a packet at its first cell with a double error in its link, and request a one-cell packet of the same port three cycles later
  task automatic cut_packet_then_next_request(int port);
    logic [31:0] value;
    longint cut_accepted;
    longint next_accepted;
    longint first_seen[2];
    int cells_taken[2];
    bit end_seen[2];
    bit error_seen[2];
    int cut_cells;
    int s;
    s = 6;
    cut_cells = 5;
    clear_slice_counters(s);
    scheduler_all(0);
    $display("[%0d] ecc: packet cut by a double error in its first link, one-cell packet requested 3 cycles behind it", board.cycle);

    // Link the cut packet under a two-bit mask, then a one-cell packet in another class, with no request
    u_egress.hold_releases = 1;
    reg_write(s, ECC_INJECT_CELL, 32'h0000_0410);
    board.errors_expected = 1;
    void'(plan_packet(1, s * PORTS_PER_SLICE + port, 0, cut_cells * CELL_BYTES - 30));
    wait_ingress_idle();
    reg_read(s, ECC_INJECT_CELL, value);
    if (value[31])
      board.fail("ecc: cut packet injection still armed after the write");
    void'(plan_packet(1, s * PORTS_PER_SLICE + port, 2, CELL_BYTES - 100));
    wait_ingress_idle();
    core_cycles(40);

    // Watch the port on deq_ while the two requests go in, deq_ready high throughout
    first_seen = '{-1, -1};
    cells_taken = '{0, 0};
    end_seen = '{0, 0};
    error_seen = '{0, 0};
    u_scheduler.port_mask[s] = 8'h00;
    u_scheduler.enabled[s] = 1'b1;
    fork
      repeat (40) begin
        @(posedge core_clk);
        if (deq_valid[s] && int'(deq_port[s*3 +: 3]) == port) begin
          int k;
          k = deq_class[s*3 +: 3] == 3'd0 ? 0 : 1;
          if (deq_start[s] && first_seen[k] < 0)
            first_seen[k] = board.cycle;
          if (deq_ready[s]) begin
            cells_taken[k]++;
            end_seen[k] = deq_end[s];
            error_seen[k] = error_seen[k] | deq_error[s];
          end
        end
      end
      begin
        push_request(s, port, 0, 0);
        wait_accepted(s, "ecc: request for the cut packet", cut_accepted);

        // Present the second request so that it is accepted three cycles after the first
        repeat (2)
          @(posedge core_clk);
        push_request(s, port, 2, 0);
        wait_accepted(s, "ecc: request for the one-cell packet", next_accepted);
      end
    join
    $display("[%0d] ecc: requests accepted in cycles %0d and %0d, first cells seen in %0d and %0d", board.cycle, cut_accepted,
             next_accepted, first_seen[0], first_seen[1]);
    if (next_accepted != cut_accepted + 3)
      board.fail($sformatf("ecc: one-cell packet's request accepted %0d cycles after the cut packet's, not 3",
                           next_accepted - cut_accepted));

    // The cut packet leaves one cell with the end and error flags, and the next packet leaves whole
    if (cells_taken[0] != 1 || !end_seen[0] || !error_seen[0])
      board.fail($sformatf("ecc: cut packet left %0d cells, end %0d, error %0d; expected one cell with both flags",
                           cells_taken[0], end_seen[0], error_seen[0]));
    if (cells_taken[1] != 1 || !end_seen[1] || error_seen[1])
      board.fail($sformatf("ecc: one-cell packet left %0d cells, end %0d, error %0d", cells_taken[1], end_seen[1],
                           error_seen[1]));

    // Hold both first cells to the 6-cycle bound. The interface states it for an idle port, and the second request
    // comes while the cut packet is claimed, but that packet ends at its first cell and so leaves the port idle.
    if (first_seen[0] < 0 || first_seen[0] - cut_accepted > 6)
      board.fail($sformatf("ecc: cut packet's first cell %0d cycles after its request", first_seen[0] - cut_accepted));
    if (first_seen[1] < 0 || first_seen[1] - next_accepted > 6)
      board.fail($sformatf("ecc: one-cell packet's first cell %0d cycles after its request", first_seen[1] - next_accepted));
    drain("packet cut before the next request");
    board.errors_expected = 0;

    // The rest of the cut packet is lost and stays charged
    reg_read(s, ECC_CELL_UNCORR, value);
    if (value[15:0] < 1 || value[15:0] > 2)
      board.fail($sformatf("ecc: packet cut before the next request counted %0d uncorrectable cell links", value[15:0]));
    expect_reg(s, LOST_CELLS, 32'hFFFF_FFFF, cut_cells - 1, "ecc: lost cells after the cut packet");
    check_occupancy("ecc: charge of the cut packet", s * PORTS_PER_SLICE + port);
  endtask

  // One SEC-DED injection on a packet link, read when the middle of three packets becomes head
  task automatic inject_packet_link(logic [29:0] mask, string what);
    logic [31:0] value;
    qm_plan last;
    secded_result_t outcome;
    bit double_error;
    int s;
    s = 6;

    // Ask the model what the mask does to a link
    outcome = packet_link_decode(packet_link_encode(14'd1100, 10'h15A) ^ mask);
    double_error = outcome.uncorrectable;
    if (!double_error && outcome.data[23:0] != {14'd1100, 10'h15A})
      board.fail($sformatf("ecc: model miscorrects mask %08h", mask));
    clear_slice_counters(s);
    scheduler_all(0);
    $display("[%0d] ecc: %s", board.cycle, what);

    // Park two packets, arm, and link a third behind them
    void'(plan_packet(2, s * PORTS_PER_SLICE + 3, 1, CELL_BYTES));
    void'(plan_packet(2, s * PORTS_PER_SLICE + 3, 1, CELL_BYTES));
    core_cycles(60);
    u_egress.hold_releases = 1;
    reg_write(s, ECC_INJECT_PKT, 32'(mask));
    reg_read(s, ECC_INJECT_PKT, value);
    if (!value[31] || value[29:0] != mask)
      board.fail($sformatf("ecc: %s injection reads %08h", what, value));
    last = plan_packet(2, s * PORTS_PER_SLICE + 3, 1, 4 * CELL_BYTES);
    core_cycles(60);
    reg_read(s, ECC_INJECT_PKT, value);
    if (value[31])
      board.fail($sformatf("ecc: %s injection still armed after the write", what));

    // Expect the packet behind the failed link to be lost
    if (double_error) begin
      qm_packet lost;
      lost = null;
      for (int i = 0; i < board.slices[s].queues[3 * CLASSES + 1].waiting[2].size(); i++)
        lost = board.slices[s].queues[3 * CLASSES + 1].waiting[2][i];
      if (lost != null)
        board.mark_lost(lost);
    end
    drain(what);

    reg_read(s, ECC_PKT_CORR, value);
    if (double_error ? value[15:0] != 0 : value[15:0] == 0)
      board.fail($sformatf("ecc: %s counted %0d corrected packet links", what, value[15:0]));
    reg_read(s, ECC_PKT_UNCORR, value);
    if (double_error ? value[15:0] == 0 : value[15:0] != 0)
      board.fail($sformatf("ecc: %s counted %0d uncorrectable packet links", what, value[15:0]));
    expect_reg(s, LOST_CELLS, 32'hFFFF_FFFF, double_error ? 32'h0001_0000 : 0, {"ecc: lost packets after ", what});
  endtask

  // Move the fourth packet later until it is kept three times, so that one offset links it in the cycle of the failure
  task automatic sweep_link_under_claims();
    int kept;
    int lost_both;
    int lost;
    kept = 0;
    lost_both = 0;
    for (int offset = -10; offset <= 8 && kept < 3; offset++) begin
      fail_link_under_claims(offset, lost);
      if (lost == 1)
        kept++;
      else
        lost_both++;
    end
    if (lost_both == 0)
      $display("[%0d] ecc: note: the fourth packet was kept at every offset, so no offset linked it before the failure", board.cycle);
  endtask

  // Fail the packet link that a second claim in a row reads, while another packet is linked around that cycle
  task automatic fail_link_under_claims(int offset, output int lost);
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    int s;
    qm_queue_model target_queue;
    s = 6;
    target_queue = board.slices[s].queues[3 * CLASSES + 1];
    scheduler_all(0);
    u_scheduler.port_mask[s] = 8'h00;
    reg_read(s, LOST_CELLS, lost_before);

    // Park two packets and link a third behind them with a double error in its link
    void'(plan_packet(2, s * PORTS_PER_SLICE + 3, 1, CELL_BYTES));
    void'(plan_packet(2, s * PORTS_PER_SLICE + 3, 1, CELL_BYTES));
    core_cycles(40);
    reg_write(s, ECC_INJECT_PKT, 32'h0001_0001);
    void'(plan_packet(2, s * PORTS_PER_SLICE + 3, 1, 2 * CELL_BYTES - 100));
    core_cycles(40);

    // Claim the first two back to back, and send a fourth packet at the offset
    fork
      begin
        core_cycles(offset + 12);
        void'(plan_packet(3, s * PORTS_PER_SLICE + 3, 1, 3 * CELL_BYTES - 9));
      end
      begin
        core_cycles(12);
        push_request(s, 3, 1, 0);
        push_request(s, 3, 1, 0);
        u_scheduler.enabled[s] = 1'b1;
      end
    join
    wait_directed(s, "failed link under claims");
    core_cycles(60);

    // The third packet is lost, and the fourth either with it or kept as the new head
    reg_read(s, LOST_CELLS, lost_after);
    lost = int'(lost_after[31:16]) - int'(lost_before[31:16]);
    $display("[%0d] ecc: fourth packet sent %0d cycles from the claims, %0d packets lost", board.cycle, offset, lost);
    if (lost < 1 || lost > 2)
      board.fail($sformatf("ecc: %0d packets lost behind a failed link at offset %0d", lost, offset));
    if (target_queue.waiting[2].size() == 1)
      board.mark_lost(target_queue.waiting[2][0]);
    else
      board.fail($sformatf("ecc: %0d packets of source 2 left in the queue at offset %0d", target_queue.waiting[2].size(), offset));
    if (lost == 2 && target_queue.waiting[3].size() == 1)
      board.mark_lost(target_queue.waiting[3][0]);
    drain($sformatf("failed link under claims at offset %0d", offset));
  endtask

  // Fail a packet link, then link three packets behind the head that stayed and claim them back to back
  task automatic refill_after_failed_link(int s, int port, int traffic_class, output int kept_head);
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    qm_queue_model target_queue;
    target_queue = board.slices[s].queues[port * CLASSES + traffic_class];
    scheduler_all(0);
    u_scheduler.port_mask[s] = 8'h00;
    reg_read(s, LOST_CELLS, lost_before);
    $display("[%0d] ecc: slice %0d queue %0d refilled after a failed packet link", board.cycle, s, port * CLASSES + traffic_class);

    // Park two packets and link a third behind them with a double error in its link
    void'(plan_packet(2, s * PORTS_PER_SLICE + port, traffic_class, CELL_BYTES));
    void'(plan_packet(2, s * PORTS_PER_SLICE + port, traffic_class, 2 * CELL_BYTES));
    wait_ingress_idle();
    reg_write(s, ECC_INJECT_PKT, 32'h0001_0001);
    void'(plan_packet(2, s * PORTS_PER_SLICE + port, traffic_class, 3 * CELL_BYTES));
    wait_ingress_idle();

    // Claim the first packet, which reads the failed link, and take the third as lost
    push_request(s, port, traffic_class, 0);
    u_scheduler.enabled[s] = 1'b1;
    wait_directed(s, "refill after a failed link");
    core_cycles(40);
    kept_head = -1;
    if (target_queue.waiting[2].size() == 2) begin
      kept_head = target_queue.waiting[2][0].cells[0];
      board.mark_lost(target_queue.waiting[2][1]);
    end else
      board.fail($sformatf("ecc: %0d packets of source 2 in the queue before the refill", target_queue.waiting[2].size()));

    // Link three more behind the head that stayed, then claim all four in a row
    for (int k = 0; k < 3; k++)
      void'(plan_packet(2, s * PORTS_PER_SLICE + port, traffic_class, (k + 1) * CELL_BYTES - 3));
    wait_ingress_idle();
    repeat (4)
      push_request(s, port, traffic_class, 0);
    wait_directed(s, "refill after a failed link");
    drain("refill after a failed link");
    reg_read(s, LOST_CELLS, lost_after);
    if (lost_after[31:16] != lost_before[31:16] + 16'd1)
      board.fail($sformatf("ecc: refill after a failed link counted %0d lost packets", lost_after[31:16] - lost_before[31:16]));
  endtask

  // Point another queue's link at the head that stayed, so that its second claim reads the link written there by the refill
  task automatic read_link_of_kept_head(int s, int kept_head);
    logic [31:0] value;
    logic [29:0] mask;
    int stand_in;
    qm_plan third;
    secded_result_t outcome;
    scheduler_all(0);
    u_scheduler.port_mask[s] = 8'h00;
    $display("[%0d] ecc: slice %0d, a link aimed at cell %0d, the head kept after the failed link", board.cycle, s, kept_head);
    if (kept_head < 0) begin
      board.fail("ecc: no head was kept after the failed link");
      return;
    end

    // Park two packets on port 1, and keep a pointer for the third
    void'(plan_packet(4, s * PORTS_PER_SLICE + 1, 0, CELL_BYTES));
    void'(plan_packet(4, s * PORTS_PER_SLICE + 1, 0, CELL_BYTES - 40));
    wait_ingress_idle();
    if (u_ingress.held[s].size() == 0) begin
      board.fail($sformatf("ecc: the writer holds no pointer of slice %0d", s));
      return;
    end
    stand_in = u_ingress.held[s][u_ingress.held[s].size() - 1];

    // Turn the third packet's head into the kept head with a mask that is itself a codeword, so the link decodes cleanly
    mask = packet_link_encode(0, 10'(stand_in ^ kept_head)) ^ packet_link_encode(0, 0);
    outcome = packet_link_decode(packet_link_encode(14'(CELL_BYTES - 20), 10'(stand_in)) ^ mask);
    if (outcome.corrected || outcome.uncorrectable || outcome.data[9:0] != 10'(kept_head))
      board.fail($sformatf("ecc: mask %08h does not turn cell %0d into cell %0d", mask, stand_in, kept_head));
    reg_write(s, ECC_INJECT_PKT, 32'(mask));
    third = plan_packet(4, s * PORTS_PER_SLICE + 1, 0, CELL_BYTES - 20);
    third.cells.push_back(stand_in);
    void'(plan_packet(4, s * PORTS_PER_SLICE + 1, 0, CELL_BYTES - 60));
    wait_ingress_idle();
    reg_read(s, ECC_INJECT_PKT, value);
    if (value[31])
      board.fail("ecc: the aiming mask is still armed after the third packet");

    // Claim two packets. The second claim reads the kept head's link, which the refill wrote, so nothing fails.
    clear_slice_counters(s);
    repeat (2)
      push_request(s, 1, 0, 0);
    u_scheduler.enabled[s] = 1'b1;
    wait_directed(s, "link aimed at the kept head");
    core_cycles(60);
    expect_reg(s, ECC_PKT_CORR, 32'hFFFF, 0, "ecc: corrected links after the kept head's link was read");
    expect_reg(s, ECC_PKT_UNCORR, 32'hFFFF, 0, "ecc: uncorrectable links after the kept head's link was read");
    expect_reg(s, LOST_CELLS, 32'hFFFF_FFFF, 0, "ecc: lost packets after the kept head's link was read");
    expect_reg(s, QUEUE_PACKETS + 8'(1 * CLASSES), 32'h7FF, 2, "ecc: packets behind the aimed link");

    // Clear the queues that now share cells with a core reset
    scheduler_all(0);
    pulse_core_reset(16);
    u_ingress.clear_plans();
    check_back_in_service("ecc: core reset after the aimed link");
    background_traffic(2);
    drain("after the aimed link");
    check_free_cells("ecc: after the aimed link");
  endtask

  // Hold the model's codes to the properties that the injections rely on
  task automatic check_secded_model();
    int faults;
    faults = 0;
    for (int data = 0; data < 2048; data++) begin
      logic [15:0] code;
      secded_result_t outcome;
      code = cell_link_encode(data[10], data[9:0]);
      outcome = cell_link_decode(code);
      if (outcome.corrected || outcome.uncorrectable || outcome.data[10:0] != data[10:0])
        faults++;
      for (int i = 0; i < 16; i++) begin
        outcome = cell_link_decode(code ^ (16'd1 << i));
        if (!outcome.corrected || outcome.data[10:0] != data[10:0])
          faults++;
        outcome = cell_link_decode(code ^ (16'd1 << i) ^ (16'd1 << ((i + 1 + data % 15) % 16)));
        if (!outcome.uncorrectable)
          faults++;
      end
    end
    for (int k = 0; k < 256; k++) begin
      logic [29:0] code;
      logic [23:0] data;
      secded_result_t outcome;
      data = 24'($urandom);
      code = packet_link_encode(data[23:10], data[9:0]);
      for (int i = 0; i < 30; i++) begin
        outcome = packet_link_decode(code ^ (30'd1 << i));
        if (!outcome.corrected || outcome.data[23:0] != data)
          faults++;
        outcome = packet_link_decode(code ^ (30'd1 << i) ^ (30'd1 << ((i + 1 + k % 29) % 30)));
        if (!outcome.uncorrectable)
          faults++;
      end
    end
    if (!cell_link_decode('0).uncorrectable || !cell_link_decode('1).uncorrectable
        || !packet_link_decode('0).uncorrectable || !packet_link_decode('1).uncorrectable)
      faults++;
    if (faults != 0)
      board.fail($sformatf("ecc: the model's codes fail %0d checks", faults));
    $display("[%0d] ecc: model codes checked", board.cycle);
  endtask

  // SEC-DED injection through the ring
  task automatic test_ecc();
    logic [31:0] value;
    int kept_head;
    core_cycles(64);
    u_ingress.running = 1;

    // Disarm with a zero mask
    reg_write(6, ECC_INJECT_CELL, 32'h0000_0040);
    reg_write(6, ECC_INJECT_CELL, 32'h0);
    reg_read(6, ECC_INJECT_CELL, value);
    if (value[31])
      board.fail($sformatf("ecc: a zero mask left the injection armed (%08h)", value));

    check_secded_model();
    inject_cell_link(16'h0004, 1, "cell link, one data bit");
    inject_cell_link(16'h0400, 4, "cell link, end flag");
    inject_cell_link(16'h2000, 5, "cell link, one check bit");
    inject_cell_link(16'h0410, 2, "cell link, two data bits");
    inject_cell_link(16'h8001, 6, "cell link, a data and a check bit");
    cut_packet_then_next_request(7);
    inject_packet_link(30'h0000_0200, "packet link, one data bit");
    inject_packet_link(30'h0800_0000, "packet link, one check bit");
    inject_packet_link(30'h0001_0001, "packet link, two data bits");
    sweep_link_under_claims();
    refill_after_failed_link(3, 0, 0, kept_head);
    expect_reg(6, STATUS, 32'hF, 32'h9, "ecc: slice status");

    // Write other registers, which leave LOST_CELLS alone, then clear it
    reg_read(6, LOST_CELLS, value);
    if (value[31:16] == 0)
      board.fail("ecc: no lost packets counted before the writes to other registers");
    reg_write(6, ECC_PKT_UNCORR, 0);
    reg_write(6, ECC_INJECT_PKT, 0);
    expect_reg(6, LOST_CELLS, 32'hFFFF_FFFF, value, "ecc: lost packets after writes to other registers");
    reg_write(6, LOST_CELLS, 0);
    expect_reg(6, LOST_CELLS, 32'hFFFF_FFFF, 0, "ecc: lost cells after their clear");
    check_occupancy("ecc: charge of lost cells", 6 * PORTS_PER_SLICE + 2);
    check_occupancy("ecc: charge of lost cells", 6 * PORTS_PER_SLICE + 6);
    check_occupancy("ecc: charge of lost packets", 6 * PORTS_PER_SLICE + 3);
    check_free_cells("ecc");
    read_link_of_kept_head(3, kept_head);
  endtask

  // Read a TAP data register
  task automatic tap_read(logic [3:0] code, int length, output logic [127:0] data);
    logic [3:0] captured;
    u_tap.scan_ir(code, captured);
    if (captured != 4'b0101)
      board.fail($sformatf("TAP captured %04b in Capture-IR", captured));
    u_tap.scan_dr('0, length, data);
  endtask

  task automatic tap_write(logic [3:0] code, int length, logic [127:0] data);
    logic [127:0] ignored;
    tap_exchange(code, length, data, ignored);
  endtask

  // Load a data register and return what it captured
  task automatic tap_exchange(logic [3:0] code, int length, logic [127:0] data_in, output logic [127:0] data_out);
    logic [3:0] captured;
    u_tap.scan_ir(code, captured);
    if (captured != 4'b0101)
      board.fail($sformatf("TAP captured %04b in Capture-IR", captured));
    u_tap.scan_dr(data_in, length, data_out);
  endtask

  // Read IDCODE, which a TAP reset selects
  task automatic check_idcode_after_reset(string what);
    logic [127:0] data;
    u_tap.scan_dr('0, 32, data);
    if (data[31:0] != 32'h0A51_D0C1)
      board.fail($sformatf("%s: IDCODE reads %08h", what, data[31:0]));
  endtask

  // IDCODE and BYPASS
  task automatic check_tap_identity();
    logic [127:0] data;
    logic [3:0] captured;

    // Read IDCODE as selected by reset, then by instruction
    u_tap.scan_dr('0, 32, data);
    if (data[31:0] != 32'h0A51_D0C1)
      board.fail($sformatf("TAP IDCODE after reset reads %08h", data[31:0]));
    tap_read(IR_IDCODE, 32, data);
    if (data[31:0] != 32'h0A51_D0C1)
      board.fail($sformatf("TAP IDCODE reads %08h", data[31:0]));

    // Shift a pattern through the one-bit bypass register
    u_tap.scan_ir(IR_BYPASS, captured);
    u_tap.scan_dr(128'hB5, 9, data);
    if (data[8:1] != 8'hB5 || data[0] != 0)
      board.fail($sformatf("TAP BYPASS shifted %03h", data[8:0]));

    // Treat an unlisted instruction as BYPASS
    u_tap.scan_ir(4'h9, captured);
    u_tap.scan_dr(128'h5A, 9, data);
    if (data[8:1] != 8'h5A || data[0] != 0)
      board.fail($sformatf("TAP instruction 9 shifted %03h", data[8:0]));

    // Read IDCODE and load a selection with a rest in Pause-DR
    u_tap.scan_ir(IR_IDCODE, captured);
    u_tap.scan_dr_paused('0, 32, 13, data);
    if (data[31:0] != 32'h0A51_D0C1)
      board.fail($sformatf("TAP IDCODE read through Pause-DR reads %08h", data[31:0]));
    u_tap.scan_ir(IR_BIST_SELECT, captured);
    u_tap.scan_dr_paused(128'h2D, 6, 2, data);
    tap_read(IR_BIST_SELECT, 6, data);
    if (data[5:0] != 6'h2D)
      board.fail($sformatf("TAP selection loaded through Pause-DR reads %02h", data[5:0]));

    // Load BIST_SELECT with rests in Pause-IR, pass Update-DR with nothing shifted, then load a selection under it
    tap_write(IR_BIST_SELECT, 6, 128'h1B);
    u_tap.scan_ir_paused(IR_BIST_SELECT, 2, captured);
    if (captured != 4'b0101)
      board.fail($sformatf("TAP captured %04b in Capture-IR before Pause-IR", captured));
    u_tap.empty_dr();
    u_tap.scan_dr(128'h2A, 6, data);
    if (data[5:0] != 6'h1B)
      board.fail($sformatf("TAP selection reads %02h after an update with nothing shifted", data[5:0]));
    tap_exchange(IR_BIST_SELECT, 6, 128'h2A, data);
    if (data[5:0] != 6'h2A)
      board.fail($sformatf("TAP selection loaded under an instruction from Pause-IR reads %02h", data[5:0]));
    $display("[%0d] tap: IDCODE and BYPASS checked", board.cycle);
  endtask

  // TCK cycles in Run-Test/Idle that cover a whole run at 850 MHz
  localparam int BIST_IDLE_TCK = 50;

  // Core cycles from the falling edge of TCK in the start's Update-DR to the fall of every data lane. The start level
  // takes up to 2 through its synchronizer, BIST mode 1 more and the lanes 2 after that. The 2 cycles that start the
  // sequencers run beside the lanes and add nothing.
  localparam int BIST_LANES_OUT_CYCLES = 5;

  function automatic bit any_lane_in_service();
    return enq_ready != 0 || rel_ready != 0 || sched_req_ready != 0 || alloc_valid != 0 || deq_valid != 0
           || qstat_port_ready != 0;
  endfunction

  // Count core rising edges from the falling edge of TCK in the next Update-DR to the fall of the last lane, -1 if none was up
  task automatic time_lanes_out(output int cycles);
    @(u_tap.update_dr_fall);
    cycles = -1;
    if (!any_lane_in_service())
      return;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      @(negedge core_clk);
    end while (any_lane_in_service() && cycles < 64);
  endtask

  // Report the lanes' fall and hold it to the bound
  task automatic check_lanes_out(int cycles, string what);
    $display("[%0d] bist: %s, every data lane out of service %0d core cycles after the falling edge of TCK in Update-DR",
             board.cycle, what, cycles);
    if (cycles < 0)
      board.fail($sformatf("bist: %s, no data lane was in service at the start", what));
    else if (cycles > BIST_LANES_OUT_CYCLES)
      board.fail($sformatf("bist: %s, the data lanes fell %0d core cycles after the falling edge of TCK in Update-DR, more than %0d",
                           what, cycles, BIST_LANES_OUT_CYCLES));
  endtask

  // Start BIST under one BIST_START instruction, shifting 0 and then 1, and time the lanes going out of service
  task automatic start_bist(output int lanes_out_cycles);
    logic [127:0] ignored;
    logic [3:0] captured;
    u_tap.scan_ir(IR_BIST_START, captured);
    if (captured != 4'b0101)
      board.fail($sformatf("TAP captured %04b in Capture-IR", captured));
    u_tap.scan_dr(128'h0, 1, ignored);
    fork
      u_tap.scan_dr(128'h1, 1, ignored);
      time_lanes_out(lanes_out_cycles);
    join
  endtask

  // Wait out the run in Run-Test/Idle and read BIST_STATUS once
  task automatic wait_bist_done(output logic [127:0] data);
    u_tap.idle(BIST_IDLE_TCK);
    tap_read(IR_BIST_STATUS, 66, data);
    if (!data[0])
      board.fail($sformatf("bist: not done after %0d TCK cycles in Run-Test/Idle", BIST_IDLE_TCK));
  endtask

  int bist_macros[4] = '{0, 13, 46, 63};

  // BIST through the TAP
  task automatic test_bist();
    logic [127:0] data;
    qm_march_model march;
    int lanes_out;
    core_cycles(64);
    check_tap_identity();

    // Pass some traffic so that the links hold data, and leave some in flight
    background_traffic(4);
    u_ingress.running = 1;
    scheduler_all(1);
    core_cycles(150);

    // Start BIST in mid-traffic
    march = new();
    march.run();
    $display("[%0d] bist: start through the TAP in mid-traffic", board.cycle);
    u_ingress.check_hold = 0;
    u_egress.check_hold = 0;
    start_bist(lanes_out);
    check_lanes_out(lanes_out, "start in mid-traffic");
    fork
      wait_bist_done(data);
      begin
        core_cycles(40);
        if (enq_ready != 0 || rel_ready != 0 || sched_req_ready != 0 || alloc_valid != 0 || deq_valid != 0
            || qstat_port_ready != 0)
          board.fail("bist: a lane is in service during BIST");
        u_ingress.running = 0;
        u_ingress.clear_plans();
        scheduler_all(0);
      end
    join

    // Read the results
    if (data[1] != march.failed || data[65:2] != {64{march.failed}})
      board.fail($sformatf("bist: fail bits %016h, any %0d, on good memories", data[65:2], data[1]));
    $display("[%0d] bist: done, any fail %0d", board.cycle, data[1]);
    foreach (bist_macros[k]) begin
      tap_write(IR_BIST_SELECT, 6, 128'(bist_macros[k]));
      tap_exchange(IR_BIST_SELECT, 6, 128'(bist_macros[k]), data);
      if (data[5:0] != 6'(bist_macros[k]))
        board.fail($sformatf("bist: selection reads %0d, expected %0d", data[5:0], bist_macros[k]));
      tap_read(IR_BIST_ADDR, 8, data);
      if (data[7] != march.failed || data[6:0] != 7'(march.first_fail))
        board.fail($sformatf("bist: macro %0d reads %02h for its first failing address", bist_macros[k], data[7:0]));
    end
    tap_exchange(IR_BIST_START, 1, 128'h1, data);
    if (data[0] != 1)
      board.fail("bist: start level reads 0 after the start");

    // Every lane stays out of service
    if (enq_ready != 0 || rel_ready != 0 || sched_req_ready != 0 || alloc_valid != 0 || deq_valid != 0
        || qstat_port_ready != 0)
      board.fail("bist: a lane is in service after BIST");
    for (int s = 0; s < SLICES; s++)
      expect_reg(s, STATUS, 32'h7, 32'h6, "bist: slice status after BIST");
    expect_reg(TOP_TARGET, TOP_STATUS, 32'h7, 32'h6, "bist: top status after BIST");

    // Reset the core with the start level still high, which must not start BIST again
    $display("[%0d] bist: core reset with the start level high", board.cycle);
    pulse_core_reset(16);
    u_ingress.check_hold = 1;
    u_egress.check_hold = 1;
    core_cycles(64);
    for (int s = 0; s < SLICES; s++)
      expect_reg(s, STATUS, 32'h7, 32'h1, "bist: slice status after core reset");
    tap_read(IR_BIST_STATUS, 66, data);
    if (data[0])
      board.fail("bist: done still set after core reset");
    background_traffic(6);
    drain("traffic after BIST");
    check_free_cells("bist");

    // A TAP reset clears the start level but not a run
    $display("[%0d] bist: TAP reset during a second run", board.cycle);
    tap_write(IR_BIST_START, 1, 128'h0);
    u_ingress.check_hold = 0;
    u_egress.check_hold = 0;
    fork
      tap_write(IR_BIST_START, 1, 128'h1);
      time_lanes_out(lanes_out);
    join
    check_lanes_out(lanes_out, "second start");
    pulse_tap_reset(4);
    u_tap.reset_by_tms();
    tap_exchange(IR_BIST_START, 1, 128'h0, data);
    if (data[0] != 0)
      board.fail("bist: start level survives a TAP reset");
    wait_bist_done(data);
    if (data[1] != 0)
      board.fail("bist: second run failed");
    check_bist_stuck_bits();
    pulse_core_reset(16);
    u_ingress.check_hold = 1;
    u_egress.check_hold = 1;
    core_cycles(64);
    background_traffic(3);
    drain("traffic after the second BIST");
  endtask

  // One macro of each slice, each macro index once
  int stuck_macros[8] = '{0, 9, 18, 27, 36, 45, 54, 63};

  // Plant two stuck-at bits in every macro, find them through the TAP, and take them out again
  task automatic check_bist_stuck_bits();
    logic [127:0] data;
    qm_march_model march;
    int lanes_out;
    march = new();
    march.plant_stuck_bit(43, 37, 1'b1);
    march.plant_stuck_bit(100, 2, 1'b0);
    march.run();
    qm_memory_defects_pkg::stuck_word[0] = 7'd43;
    qm_memory_defects_pkg::stuck_bit[0] = 6'd37;
    qm_memory_defects_pkg::stuck_value[0] = 1'b1;
    qm_memory_defects_pkg::stuck_word[1] = 7'd100;
    qm_memory_defects_pkg::stuck_bit[1] = 6'd2;
    qm_memory_defects_pkg::stuck_value[1] = 1'b0;
    qm_memory_defects_pkg::stuck_planted = '{1'b1, 1'b1};
    $display("[%0d] bist: third run with word 43 bit 37 stuck at 1 and word 100 bit 2 stuck at 0 in every macro", board.cycle);
    start_bist(lanes_out);
    wait_bist_done(data);
    if (data[1] != march.failed || data[65:2] != {64{march.failed}})
      board.fail($sformatf("bist: fail bits %016h, any %0d, with stuck-at bits in every macro", data[65:2], data[1]));

    // Read the first failing address of one macro in each slice
    foreach (stuck_macros[k]) begin
      tap_write(IR_BIST_SELECT, 6, 128'(stuck_macros[k]));
      tap_read(IR_BIST_ADDR, 8, data);
      if (data[7] != march.failed || data[6:0] != 7'(march.first_fail))
        board.fail($sformatf("bist: macro %0d reads %02h for its first failing address, expected %02h", stuck_macros[k], data[7:0],
                             {march.failed, 7'(march.first_fail)}));
    end
    $display("[%0d] bist: stuck-at bits found, first at word %0d", board.cycle, march.first_fail);
    qm_memory_defects_pkg::stuck_planted = '{1'b0, 1'b0};
  endtask

  // Plan a little random traffic on every source
  task automatic background_traffic(int packets);
    for (int i = 0; i < SOURCES; i++)
      for (int k = 0; k < packets; k++)
        void'(plan_packet(i, $urandom_range(PORTS - 1), $urandom_range(CLASSES - 1), random_length(1, 12)));
  endtask

  // Check that every lane is back in service after a core reset
  task automatic check_back_in_service(string what);
    repeat (16)
      @(posedge core_clk);
    if (enq_ready != '1 || rel_ready != '1 || sched_req_ready != '1 || qstat_port_ready != '1)
      board.fail($sformatf("%s: lanes not ready 16 cycles after core reset (enq %02h rel %02h sched %02h)", what,
                           enq_ready, rel_ready, sched_req_ready));
  endtask

  // Core cycles from a ring request offered on ring_in_ to its response on ring_out_, undisturbed
  task automatic time_ring_access(bit write, int target, logic [7:0] address, logic [31:0] wdata, output int cycles);
    logic [31:0] rdata;
    bit error;
    realtime offered;
    fork
      reg_access(write, target, address, wdata, rdata, error);
      begin
        wait (ring_in_valid && ring_in_ready);
        offered = $realtime;
      end
    join
    if (error)
      board.fail($sformatf("resets: undisturbed access to target %0d register %02h answered with error", target, address));
    cycles = int'($ceil((u_ring.last_response_time - offered) / core_period_ns));
  endtask

  // Resets alone, together, at their minimum lengths and across transfers between clocks
  task automatic test_resets();
    logic [31:0] value;
    bit error;
    bit lost;
    int after_reset;
    int flagged;
    int met;
    int response_cycles;
    int ring_margin;
    int last_offset;
    core_cycles(64);
    u_ingress.running = 1;
    scheduler_all(1);

    // Core reset alone in mid-traffic
    $display("[%0d] resets: core reset in mid-traffic", board.cycle);
    background_traffic(10);
    core_cycles(250);
    pulse_core_reset(16);
    u_ingress.clear_plans();
    scheduler_all(0);

    // Send a request in the first cycle that the scheduler lane is ready again
    begin
      qm_scheduler_request request;
      request.port = 2;
      request.traffic_class = 1;
      u_scheduler.directed[7].push_back(request);
      u_scheduler.enabled = 8'h80;
    end
    check_back_in_service("core reset");
    expect_reg(7, EMPTY_REQUESTS, 32'hFFFF, 1, "resets: request in the first cycle after core reset");
    scheduler_all(1);
    background_traffic(4);
    drain("after core reset");
    check_free_cells("after core reset");

    // Ring reset alone in mid-traffic, then a register access at once
    $display("[%0d] resets: ring reset in mid-traffic", board.cycle);
    background_traffic(8);
    core_cycles(150);
    fork
      ring_traffic(2);
      begin
        core_cycles(60);
        pulse_ring_reset(4);
      end
    join
    reg_read(3, SLICE_INFO, value);
    if (value[7:0] != 8'(QUEUES_PER_SLICE))
      board.fail($sformatf("resets: SLICE_INFO after ring reset reads %08h", value));
    drain("after ring reset");

    // TAP reset alone in mid-scan
    $display("[%0d] resets: TAP reset in mid-scan", board.cycle);
    background_traffic(4);
    fork
      begin
        logic [127:0] data;
        u_tap.scan_dr(128'h1234, 66, data);
      end
      begin
        repeat (20)
          @(posedge tck);
        pulse_tap_reset(4);
      end
    join
    u_tap.reset_by_tms();
    check_idcode_after_reset("resets: TAP reset");
    drain("after TAP reset");

    // Every reset at once
    $display("[%0d] resets: all together", board.cycle);
    background_traffic(8);
    core_cycles(200);
    fork
      pulse_core_reset(16);
      pulse_ring_reset(4);
      pulse_tap_reset(4);
    join
    u_ingress.clear_plans();
    reg_read(0, FREE_CELLS, value);
    u_tap.reset_by_tms();
    check_idcode_after_reset("resets: all together");
    background_traffic(3);
    drain("after all resets");
    check_free_cells("after all resets");

    // Core reset at each core cycle of a ring write. The sweep runs one ring_clk period (10 ns) past the undisturbed
    // response, because the phase of the two clocks moves the response by up to a ring cycle from one request to the next.
    ring_margin = int'($ceil(10.0 / core_period_ns));
    time_ring_access(1, TOP_TARGET, SLICE_THRESHOLD + 8'd2, 32'd300, response_cycles);
    last_offset = response_cycles + ring_margin;
    $display("[%0d] resets: core reset across a ring write, offsets 0 to %0d (undisturbed response after %0d core cycles)",
             board.cycle, last_offset, response_cycles);
    met = 0;
    for (int offset = 0; offset <= last_offset; offset++) begin
      logic [31:0] written;
      logic [7:0] address;
      bit answered;
      written = 32'(100 + offset);
      address = PORT_THRESHOLD + 8'(offset % PORTS);
      fork
        reg_access(1, TOP_TARGET, address, written, value, error);
        begin
          wait (ring_in_valid && ring_in_ready);
          core_cycles(offset);
          pulse_core_reset(16);
        end
      join
      answered = u_ring.last_response_time < core_reset_time;
      reg_read(TOP_TARGET, address, value);
      if (value[10:0] != written[10:0] && value[10:0] != 11'd512)
        board.fail($sformatf("resets: threshold written across core reset at offset %0d reads %0d", offset, value[10:0]));

      // Check that a write met by the reset before its response is made after it
      if (!answered) begin
        met++;
        if (error)
          board.fail($sformatf("resets: write met by a core reset at offset %0d answered with error", offset));
        if (value[10:0] != written[10:0])
          board.fail($sformatf("resets: write of %0d met by a core reset at offset %0d was lost, the threshold reads %0d",
                               written, offset, value[10:0]));
      end
    end
    $display("[%0d] resets: %0d of %0d writes met the core reset before their response left", board.cycle, met,
             last_offset + 1);

    // Core reset at each core cycle of a ring read, of a threshold and of a counter
    time_ring_access(0, TOP_TARGET, BLOCK_THRESHOLD, 0, response_cycles);
    last_offset = response_cycles + ring_margin;
    $display("[%0d] resets: core reset across a ring read, offsets 0 to %0d (undisturbed response after %0d core cycles)",
             board.cycle, last_offset, response_cycles);
    after_reset = 0;
    flagged = 0;
    met = 0;
    for (int offset = 0; offset <= last_offset; offset++) begin
      int slice;
      bit answered;
      reg_write(TOP_TARGET, BLOCK_THRESHOLD, 32'd5000);
      fork
        reg_access(0, TOP_TARGET, BLOCK_THRESHOLD, 0, value, error);
        begin
          wait (ring_in_valid && ring_in_ready);
          core_cycles(offset);
          pulse_core_reset(16);
        end
      join
      answered = u_ring.last_response_time < core_reset_time;
      if (value[13:0] != 14'd5000 && value[13:0] != 14'd7168)
        board.fail($sformatf("resets: read across core reset at offset %0d gave %0d", offset, value[13:0]));
      if (value[13:0] == 14'd7168)
        after_reset++;
      if (error)
        flagged++;

      // Check that a read met by the reset before its response returns the reset value
      if (!answered) begin
        met++;
        if (error || value[13:0] != 14'd7168)
          board.fail($sformatf("resets: read of BLOCK_THRESHOLD met by a core reset at offset %0d gave %0d with error %0d, expected 7168",
                               offset, value[13:0], error));
      end

      // Count one request for an empty queue, then read that counter across a core reset
      slice = offset % SLICES;
      push_request(slice, 0, 0, 0);
      wait_directed(slice, "resets: request for an empty queue");
      core_cycles(8);
      fork
        reg_access(0, slice, EMPTY_REQUESTS, 0, value, error);
        begin
          wait (ring_in_valid && ring_in_ready);
          core_cycles(offset);
          pulse_core_reset(16);
        end
      join
      answered = u_ring.last_response_time < core_reset_time;
      if (answered && value[15:0] != 16'd1)
        board.fail($sformatf("resets: read of EMPTY_REQUESTS answered before a core reset at offset %0d gave %0d, expected 1",
                             offset, value[15:0]));
      if (!answered && (error || value[15:0] != 16'd0))
        board.fail($sformatf("resets: read of EMPTY_REQUESTS met by a core reset at offset %0d gave %0d with error %0d, expected 0",
                             offset, value[15:0], error));
    end
    $display("[%0d] resets: %0d of %0d reads returned the value after reset, %0d had error set, %0d met the core reset before their response left",
             board.cycle, after_reset, last_offset + 1, flagged, met);

    // A request that arrives while the core is in reset is answered after it, without error
    reg_write(TOP_TARGET, BLOCK_THRESHOLD, 32'd5000);
    fork
      begin
        core_cycles(4);
        reg_access(0, TOP_TARGET, BLOCK_THRESHOLD, 0, value, error);
      end
      pulse_core_reset(120);
    join
    if (value[13:0] != 14'd7168 || error)
      board.fail($sformatf("resets: read during core reset gave %0d with error %0d", value[13:0], error));
    core_cycles(8);
    check_free_cells("core reset across ring requests");

    // Ring reset at each ring cycle of a request, then an access in the first cycle after it
    $display("[%0d] resets: ring reset across a ring request", board.cycle);
    for (int offset = 0; offset < 10; offset++) begin
      fork
        u_ring.access(0, {4'd2, SLICE_INFO}, 0, value, error, lost);
        begin
          wait (ring_in_valid && ring_in_ready);
          repeat (offset)
            @(posedge ring_clk);
          pulse_ring_reset(4);
        end
      join
      reg_read(2, SLICE_INFO, value);
      if (value[7:0] != 8'(QUEUES_PER_SLICE))
        board.fail($sformatf("resets: read after ring reset at offset %0d gave %08h", offset, value));
    end

    // Targets without registers answer with error
    reg_access(0, 12, 8'h00, 0, value, error);
    if (!error || value != 0)
      board.fail($sformatf("resets: target 12 answered %08h error %0d", value, error));
    background_traffic(3);
    drain("resets");
  endtask

  // Send one packet, predicting admission from the model, and wait until it has reached its slice
  task automatic send_settled(int source, int global_port, int cells);
    qm_plan plan;
    plan = plan_packet(source, global_port, 0, cells * CELL_BYTES - 7);
    plan.expect_drop = !board.admission.admit(global_port, cells);
    $display("[%0d] admission: %0d cells for port %0d, %s", board.cycle, cells, global_port,
             plan.expect_drop ? "expected dropped" : "expected admitted");
    while (u_ingress.plans[source].size() > 0 || u_ingress.current[source] != null)
      core_cycles(1);
    core_cycles(20);
  endtask

  // Write a threshold in the block and in the model
  task automatic write_threshold(logic [7:0] address, int value);
    reg_write(TOP_TARGET, address, value);
    if (address == BLOCK_THRESHOLD)
      board.admission.block_threshold = value;
    else if (address >= PORT_THRESHOLD)
      board.admission.port_threshold[address - PORT_THRESHOLD] = value;
    else
      board.admission.slice_threshold[address - SLICE_THRESHOLD] = value;
  endtask

  // Compare the block's counters with the model
  task automatic check_occupancy(string what, int global_port);
    int slice;
    slice = global_port / PORTS_PER_SLICE;
    expect_reg(TOP_TARGET, PORT_OCCUPANCY + 8'(global_port), 32'h7FF, board.admission.port_count[global_port],
               {what, ": port counter"});
    expect_reg(TOP_TARGET, SLICE_OCCUPANCY + 8'(slice), 32'h7FF, board.admission.slice_count[slice], {what, ": slice counter"});
    expect_reg(TOP_TARGET, BLOCK_OCCUPANCY, 32'h3FFF, board.admission.block_count, {what, ": block counter"});
    expect_reg(TOP_TARGET, DROPPED_PACKETS + 8'(slice), 32'hFFFF, board.slice_dropped_packets[slice],
               {what, ": dropped packets"});
    expect_reg(slice, DROPPED_CELLS, 32'hFFFF, board.slice_dropped_cells[slice], {what, ": dropped cells"});
  endtask

  // Admission thresholds through the ring
  task automatic test_admission();
    logic [31:0] value;
    core_cycles(64);
    u_ingress.running = 1;
    scheduler_all(0);

    // Reset values
    $display("[%0d] admission: reset values", board.cycle);
    expect_reg(TOP_TARGET, TOP_STATUS, 32'h7, 32'h1, "admission: top status");
    expect_reg(TOP_TARGET, BLOCK_THRESHOLD, 32'h3FFF, BLOCK_THRESHOLD_RESET, "admission: block threshold");
    expect_reg(TOP_TARGET, SLICE_THRESHOLD + 8'd3, 32'h7FF, SLICE_THRESHOLD_RESET, "admission: slice threshold");
    expect_reg(TOP_TARGET, PORT_THRESHOLD + 8'd63, 32'h7FF, PORT_THRESHOLD_RESET, "admission: port threshold");
    expect_reg(TOP_TARGET, BLOCK_OCCUPANCY, 32'h3FFF, 0, "admission: block counter");

    // Admit up to the port threshold exactly
    $display("[%0d] admission: port threshold", board.cycle);
    write_threshold(PORT_THRESHOLD + 8'd12, 100);
    send_settled(0, 12, 36);
    send_settled(1, 12, 36);
    send_settled(2, 12, 36);
    send_settled(3, 12, 28);
    send_settled(4, 12, 1);
    check_occupancy("admission: port threshold", 12);

    // Lower the threshold below the counter, then drain
    write_threshold(PORT_THRESHOLD + 8'd12, 50);
    send_settled(5, 12, 1);
    drain("port threshold");
    check_occupancy("admission: port threshold after drain", 12);
    scheduler_all(0);
    send_settled(5, 12, 50);
    send_settled(5, 12, 1);
    check_occupancy("admission: port threshold lowered", 12);
    drain("port threshold lowered");
    write_threshold(PORT_THRESHOLD + 8'd12, PORT_THRESHOLD_RESET);

    // Slice threshold
    $display("[%0d] admission: slice threshold", board.cycle);
    scheduler_all(0);
    write_threshold(SLICE_THRESHOLD + 8'd2, 80);
    send_settled(0, 16, 40);
    send_settled(1, 17, 40);
    send_settled(2, 18, 1);
    check_occupancy("admission: slice threshold", 18);
    drain("slice threshold");
    write_threshold(SLICE_THRESHOLD + 8'd2, SLICE_THRESHOLD_RESET);

    // Block threshold
    $display("[%0d] admission: block threshold", board.cycle);
    scheduler_all(0);
    write_threshold(BLOCK_THRESHOLD, 50);
    send_settled(0, 24, 30);
    send_settled(1, 32, 20);
    send_settled(2, 40, 1);
    check_occupancy("admission: block threshold", 40);
    drain("block threshold");
    write_threshold(BLOCK_THRESHOLD, BLOCK_THRESHOLD_RESET);
    check_occupancy("admission: after the thresholds", 40);

    // Incast of jumbo packets onto slice 0 while the other slices keep moving
    $display("[%0d] admission: incast onto slice 0", board.cycle);
    scheduler_all(1);
    u_scheduler.enabled[0] = 0;
    for (int i = 0; i < SOURCES; i++)
      for (int k = 0; k < 12; k++) begin
        if (i < 4) begin
          board.drops_allowed = 1;
          void'(plan_packet(i, $urandom_range(PORTS_PER_SLICE - 1), $urandom_range(CLASSES - 1), 36 * CELL_BYTES));
          board.drops_allowed = 0;
        end
        void'(plan_packet(i, PORTS_PER_SLICE + $urandom_range(PORTS - PORTS_PER_SLICE - 1), $urandom_range(CLASSES - 1),
                          random_length(1, 8)));
      end
    mark_counts();
    core_cycles(1500);
    $display("[%0d] admission: slice 0 took %0d cells during the incast", board.cycle,
             board.enqueued_cells[0] - enqueued_mark[0]);
    begin
      longint moved;
      moved = 0;
      for (int s = 1; s < SLICES; s++)
        moved += board.dequeued_cells[s] - dequeued_mark[s];
      $display("[%0d] admission: other slices moved %0d cells during the incast", board.cycle, moved);
      if (moved < 200)
        board.fail($sformatf("admission: other slices moved only %0d cells during the incast", moved));
    end
    reg_read(TOP_TARGET, DROPPED_PACKETS + 8'd0, value);
    $display("[%0d] admission: slice 0 dropped %0d packets", board.cycle, value[15:0]);
    if (value[15:0] == 0)
      board.fail("admission: the incast dropped nothing");
    drain("incast");
    check_occupancy("admission: after the incast", 0);

    // Clear the dropped packets of slice 0 by a write to that counter
    reg_write(TOP_TARGET, DROPPED_PACKETS + 8'd0, 32'h0);
    board.slice_dropped_packets[0] = 0;
    check_occupancy("admission: dropped packets after their clear", 0);
    check_free_cells("incast");

    // Open the slice thresholds and the used ports' thresholds fully, so that only the block threshold decides
    for (int s = 0; s < SLICES; s++) begin
      write_threshold(SLICE_THRESHOLD + 8'(s), 4095);
      write_threshold(PORT_THRESHOLD + 8'(s * PORTS_PER_SLICE + BLOCK_CASE_PORT), 2047);
    end
    check_block_burst();
    check_block_stream();
  endtask

  // Local port of each slice that the block threshold cases use
  localparam int BLOCK_CASE_PORT = 5;

  // Send eight 64-cell packets to eight slices one cycle apart while the block counter stands at 512
  task automatic check_block_burst();
    int first_record[SOURCES];
    int occupancy;
    int waited;
    bit pending;
    logic [31:0] value;

    // Bring the block counter to 512 with one packet held in each slice
    $display("[%0d] admission: block counter to 512 by traffic", board.cycle);
    scheduler_all(0);
    for (int k = 0; k < SOURCES; k++)
      void'(plan_packet(k, k * PORTS_PER_SLICE + BLOCK_CASE_PORT, 0, full_length(64)));
    wait_ingress_idle();
    expect_reg(TOP_TARGET, BLOCK_OCCUPANCY, 32'h7FFF, 512, "admission: block counter before the burst");
    write_threshold(BLOCK_THRESHOLD, 611);

    // Predict each decision from the packets decided before it
    u_ingress.running = 0;
    occupancy = board.admission.block_count;
    for (int k = 0; k < SOURCES; k++) begin
      qm_plan plan;
      plan = plan_packet(k, k * PORTS_PER_SLICE + BLOCK_CASE_PORT, 1, full_length(64));
      plan.expect_drop = occupancy + cells_of(plan.length) > board.admission.block_threshold;
      if (!plan.expect_drop)
        occupancy += cells_of(plan.length);
      first_record[k] = -1;
    end

    // Hold each source back by its own number of cycles
    $display("[%0d] admission: burst of eight packets one cycle apart, block threshold 611", board.cycle);
    @(negedge core_clk);
    foreach (first_record[k])
      u_ingress.pause[k] = k;
    u_ingress.running = 1;

    // Note the cycle of each first record at the pins
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      pending = 0;
      foreach (first_record[k]) begin
        if (enq_valid[k] && enq_ready[k] && enq_start[k] && first_record[k] < 0)
          first_record[k] = int'(board.cycle);
        if (first_record[k] < 0)
          pending = 1;
      end
    end while (pending && waited < 200);
    for (int k = 1; k < SOURCES; k++)
      if (first_record[k] != first_record[k - 1] + 1)
        board.fail($sformatf("admission: first records of sources %0d and %0d entered in cycles %0d and %0d, not one apart",
                             k - 1, k, first_record[k - 1], first_record[k]));
    wait_ingress_idle();

    // Check that only the first packet fits and every later slice drops its own
    reg_read(TOP_TARGET, BLOCK_OCCUPANCY, value);
    $display("[%0d] admission: block counter %0d after the burst, expected %0d", board.cycle, value[14:0], occupancy);
    if (int'(value[14:0]) != occupancy)
      board.fail($sformatf("admission: block counter %0d after a burst over threshold 611, expected %0d (%0d of 8 packets admitted, expected %0d)",
                           value[14:0], occupancy, (int'(value[14:0]) - 512) / 64, (occupancy - 512) / 64));
    for (int s = 0; s < SLICES; s++)
      expect_reg(TOP_TARGET, DROPPED_PACKETS + 8'(s), 32'hFFFF, board.slice_dropped_packets[s],
                 "admission: dropped packets after the burst");
  endtask

  // Stream 64-cell packets over every slice with no dequeue, and hold the block counter to threshold plus 512
  task automatic check_block_stream();
    logic [31:0] value;
    drain("block threshold burst");
    scheduler_all(0);
    write_threshold(BLOCK_THRESHOLD, 300);
    $display("[%0d] admission: three 64-cell packets from each source, block threshold 300", board.cycle);
    board.drops_allowed = 1;
    for (int round = 0; round < 3; round++)
      for (int k = 0; k < SOURCES; k++)
        void'(plan_packet(k, ((k + round) % SLICES) * PORTS_PER_SLICE + BLOCK_CASE_PORT, 2, full_length(64)));
    board.drops_allowed = 0;
    wait_ingress_idle();
    reg_read(TOP_TARGET, BLOCK_OCCUPANCY, value);
    $display("[%0d] admission: block counter %0d after the stream", board.cycle, value[14:0]);
    if (value[14:0] > 300 + 512)
      board.fail($sformatf("admission: block counter %0d under a stream, above threshold 300 plus 512", value[14:0]));
    drain("block threshold stream");
    check_free_cells("block threshold");
  endtask
