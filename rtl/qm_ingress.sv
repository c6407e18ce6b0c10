// Ingress registers and enqueue crossbar
module qm_ingress
  import qm_pkg::*;
#(
  parameter int VOQ_DEPTH = 4,
  localparam int ENQ_RECORD_W = LEN_W + 2 + CELL_W + CLASS_W + PORT_W
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            scan_mode,
  input  logic                            in_service,

  input  logic [SOURCES-1:0]              enq_valid,
  output logic [SOURCES-1:0]              enq_ready,
  input  logic [SOURCES*GPORT_W-1:0]      enq_port,
  input  logic [SOURCES*CLASS_W-1:0]      enq_class,
  input  logic [SOURCES*CELL_W-1:0]       enq_cell,
  input  logic [SOURCES-1:0]              enq_start,
  input  logic [SOURCES-1:0]              enq_end,
  input  logic [SOURCES*LEN_W-1:0]        enq_length,

  output logic [SLICES-1:0]               grant_valid,
  output logic [SLICES*SOURCE_W-1:0]      grant_source,
  output logic [SLICES*ENQ_RECORD_W-1:0]  grant_record,
  input  logic [SLICES-1:0]               grant_ready
);

  // ingress registers
  logic [SOURCES-1:0]      main_valid_q;
  logic [SLICE_W-1:0]      main_dest_q [SOURCES];
  logic [ENQ_RECORD_W-1:0] main_record_q [SOURCES];
  logic [SOURCES-1:0]      spare_valid_q;
  logic [SLICE_W-1:0]      spare_dest_q [SOURCES];
  logic [ENQ_RECORD_W-1:0] spare_record_q [SOURCES];

  // queues per source and slice, entry 0 at the head
  logic [ENQ_RECORD_W-1:0] queue_entry [SOURCES][SLICES][VOQ_DEPTH];
  logic [VOQ_DEPTH-1:0]    queue_used [SOURCES][SLICES];
  logic                    queue_push [SOURCES][SLICES];
  logic                    queue_pop [SOURCES][SLICES];
  logic [SOURCES-1:0]      main_moves;

  // arbiters
  logic [SOURCES-1:0]      arbiter_mask [SLICES];
  logic [SOURCES-1:0]      arbiter_grant [SLICES];
  logic [2:0]              fairness_count_q;
  logic                    plain_round;

  // accept under a registered ready
  for (genvar s = 0; s < SOURCES; s++) begin : g_source_ready
    assign enq_ready[s] = in_service & ~spare_valid_q[s];
  end

  // move the main record into its queue
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      main_moves[s] = 1'b0;
      for (int d = 0; d < SLICES; d++) begin
        queue_push[s][d] = main_valid_q[s] & (main_dest_q[s] == SLICE_W'(d)) & ~queue_used[s][d][VOQ_DEPTH-1];
        main_moves[s] = main_moves[s] | queue_push[s][d];
      end
    end
  end

  // load the ingress registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (!rst_n) begin
        main_valid_q[s] <= 1'b0;
        spare_valid_q[s] <= 1'b0;
      end else if (!main_valid_q[s] || main_moves[s]) begin
        main_valid_q[s] <= spare_valid_q[s] | (enq_valid[s] & enq_ready[s]);
        spare_valid_q[s] <= 1'b0;
      end else if (enq_valid[s] && enq_ready[s]) begin
        spare_valid_q[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (!main_valid_q[s] || main_moves[s]) begin
        if (spare_valid_q[s]) begin
          main_dest_q[s] <= spare_dest_q[s];
          main_record_q[s] <= spare_record_q[s];
        end else begin
          main_dest_q[s] <= enq_port[s*GPORT_W+PORT_W +: SLICE_W];
          main_record_q[s] <= {enq_length[s*LEN_W +: LEN_W],
                               enq_end[s],
                               enq_start[s],
                               enq_cell[s*CELL_W +: CELL_W],
                               enq_class[s*CLASS_W +: CLASS_W],
                               enq_port[s*GPORT_W +: PORT_W]};
        end
      end else if (!spare_valid_q[s]) begin
        spare_dest_q[s] <= enq_port[s*GPORT_W+PORT_W +: SLICE_W];
        spare_record_q[s] <= {enq_length[s*LEN_W +: LEN_W],
                              enq_end[s],
                              enq_start[s],
                              enq_cell[s*CELL_W +: CELL_W],
                              enq_class[s*CLASS_W +: CLASS_W],
                              enq_port[s*GPORT_W +: PORT_W]};
      end
    end
  end

  // shift the queues
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    for (genvar d = 0; d < SLICES; d++) begin : g_queue
      logic [VOQ_DEPTH-1:0]    used_q;
      logic [ENQ_RECORD_W-1:0] last_entry_q;
      logic [VOQ_DEPTH-1:0]    used_after_pop;
      logic [VOQ_DEPTH-1:0]    free_slot;
      logic                    last_enable;
      logic                    last_clk;

      assign used_after_pop = queue_pop[s][d] ? (queue_used[s][d] >> 1) : queue_used[s][d];
      assign free_slot = ~used_after_pop & {used_after_pop[VOQ_DEPTH-2:0], 1'b1};

      // A push alone writes only the free entry, so every entry below the
      // last takes a gate of its own.
      for (genvar i = 0; i < VOQ_DEPTH - 1; i++) begin : g_entry
        logic [ENQ_RECORD_W-1:0] entry_q;
        logic                    entry_enable;
        logic                    entry_clk;

        assign entry_enable = (queue_push[s][d] && free_slot[i]) || queue_pop[s][d];

        qm_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (entry_enable),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          if (queue_push[s][d] && free_slot[i])
            entry_q <= main_record_q[s];
          else
            entry_q <= queue_entry[s][d][i+1];
        end

        assign queue_entry[s][d][i] = entry_q;
      end

      // The last entry loads only on a push into it. The used flags load on
      // every push and pop, so they stay on the ungated clock.
      assign last_enable = queue_push[s][d] && free_slot[VOQ_DEPTH-1];

      qm_clock_gate u_last_gate (
        .clk         (clk),
        .enable      (last_enable),
        .test_enable (scan_en),
        .gated_clk   (last_clk)
      );

      always_ff @(posedge clk) begin
        if (!rst_n)
          used_q <= '0;
        else if (queue_push[s][d])
          used_q <= {used_after_pop[VOQ_DEPTH-2:0], 1'b1};
        else
          used_q <= used_after_pop;
      end

      always_ff @(posedge last_clk) begin
        last_entry_q <= main_record_q[s];
      end

      assign queue_used[s][d] = used_q;
      assign queue_entry[s][d][VOQ_DEPTH-1] = last_entry_q;
    end
  end

  // Serve full queues first, because each stalls its source. A plain
  // round-robin round every eighth cycle bounds the wait of the others.
  assign plain_round = (fairness_count_q == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fairness_count_q <= '0;
    else
      fairness_count_q <= fairness_count_q + 3'd1;
  end

  // pick one source per slice
  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      logic [SOURCES-1:0] waiting;
      logic [SOURCES-1:0] urgent;
      logic [SOURCES-1:0] request;
      logic [SOURCES-1:0] upper;
      for (int s = 0; s < SOURCES; s++) begin
        waiting[s] = queue_used[s][d][0];
        urgent[s] = queue_used[s][d][VOQ_DEPTH-1];
      end
      request = (|urgent && !plain_round) ? urgent : waiting;
      if (!grant_ready[d])
        request = '0;
      upper = request & arbiter_mask[d];
      if (|upper)
        arbiter_grant[d] = upper & (~upper + SOURCES'(1));
      else
        arbiter_grant[d] = request & (~request + SOURCES'(1));
      for (int s = 0; s < SOURCES; s++)
        queue_pop[s][d] = arbiter_grant[d][s];
    end
  end

  // Gate the pointer and the granted record of a slice on a grant. A grant
  // is made exactly when the slice is ready and some queue holds an entry,
  // which is a shorter path than the arbiter's own output.
  for (genvar d = 0; d < SLICES; d++) begin : g_grant
    logic [SOURCES-1:0]      mask_q;
    logic [ENQ_RECORD_W-1:0] record_q;
    logic [SOURCE_W-1:0]     source_q;
    logic [SOURCES-1:0]      waiting;
    logic                    grant_enable;
    logic                    grant_clk;

    for (genvar s = 0; s < SOURCES; s++) begin : g_waiting
      assign waiting[s] = queue_used[s][d][0];
    end

    assign grant_enable = !rst_n || (grant_ready[d] && |waiting);

    qm_clock_gate u_grant_gate (
      .clk         (clk),
      .enable      (grant_enable),
      .test_enable (scan_en),
      .gated_clk   (grant_clk)
    );

    // advance the pointer
    always_ff @(posedge grant_clk) begin
      if (!rst_n)
        mask_q <= '1;
      else
        mask_q <= ~(arbiter_grant[d] | (arbiter_grant[d] - SOURCES'(1)));
    end

    // register the granted record, which admission reads only under grant_valid
    always_ff @(posedge grant_clk) begin
      logic [ENQ_RECORD_W-1:0] selected_record;
      logic [SOURCE_W-1:0]     selected_source;
      selected_record = '0;
      selected_source = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (arbiter_grant[d][s]) begin
          selected_record = selected_record | queue_entry[s][d][0];
          selected_source = selected_source | SOURCE_W'(s);
        end
      end
      record_q <= selected_record;
      source_q <= selected_source;
    end

    assign arbiter_mask[d] = mask_q;
    assign grant_record[d*ENQ_RECORD_W +: ENQ_RECORD_W] = record_q;
    assign grant_source[d*SOURCE_W +: SOURCE_W] = source_q;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLICES; d++) begin
      if (!rst_n)
        grant_valid[d] <= 1'b0;
      else if (grant_ready[d])
        grant_valid[d] <= |arbiter_grant[d];
    end
  end

endmodule
