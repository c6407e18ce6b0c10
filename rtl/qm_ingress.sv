// Ingress registers and enqueue crossbar
module qm_ingress
  import qm_pkg::*;
#(
  parameter int VOQ_DEPTH = 4,
  localparam int ENQ_RECORD_W = LEN_W + 2 + CELL_W + CLASS_W + PORT_W
) (
  input  logic                            clk,
  input  logic                            rst_n,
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
  logic [ENQ_RECORD_W-1:0] queue_entry_q [SOURCES][SLICES][VOQ_DEPTH];
  logic [VOQ_DEPTH-1:0]    queue_used_q [SOURCES][SLICES];
  logic                    queue_push [SOURCES][SLICES];
  logic                    queue_pop [SOURCES][SLICES];
  logic [SOURCES-1:0]      main_moves;

  // arbiters
  logic [SOURCES-1:0]      arbiter_mask_q [SLICES];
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
        queue_push[s][d] = main_valid_q[s] & (main_dest_q[s] == SLICE_W'(d)) & ~queue_used_q[s][d][VOQ_DEPTH-1];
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
    for (genvar d = 0; d < SLICES; d++) begin : g_slice
      logic [VOQ_DEPTH-1:0] used_after_pop;
      logic [VOQ_DEPTH-1:0] free_slot;

      assign used_after_pop = queue_pop[s][d] ? (queue_used_q[s][d] >> 1) : queue_used_q[s][d];
      assign free_slot = ~used_after_pop & {used_after_pop[VOQ_DEPTH-2:0], 1'b1};

      always_ff @(posedge clk) begin
        if (!rst_n)
          queue_used_q[s][d] <= '0;
        else if (queue_push[s][d])
          queue_used_q[s][d] <= {used_after_pop[VOQ_DEPTH-2:0], 1'b1};
        else
          queue_used_q[s][d] <= used_after_pop;
      end

      for (genvar i = 0; i < VOQ_DEPTH - 1; i++) begin : g_entry
        always_ff @(posedge clk) begin
          if (queue_push[s][d] && free_slot[i])
            queue_entry_q[s][d][i] <= main_record_q[s];
          else if (queue_pop[s][d])
            queue_entry_q[s][d][i] <= queue_entry_q[s][d][i+1];
        end
      end

      always_ff @(posedge clk) begin
        if (queue_push[s][d] && free_slot[VOQ_DEPTH-1])
          queue_entry_q[s][d][VOQ_DEPTH-1] <= main_record_q[s];
      end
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
        waiting[s] = queue_used_q[s][d][0];
        urgent[s] = queue_used_q[s][d][VOQ_DEPTH-1];
      end
      request = (|urgent && !plain_round) ? urgent : waiting;
      if (!grant_ready[d])
        request = '0;
      upper = request & arbiter_mask_q[d];
      if (|upper)
        arbiter_grant[d] = upper & (~upper + SOURCES'(1));
      else
        arbiter_grant[d] = request & (~request + SOURCES'(1));
      for (int s = 0; s < SOURCES; s++)
        queue_pop[s][d] = arbiter_grant[d][s];
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    for (int d = 0; d < SLICES; d++) begin
      if (!rst_n)
        arbiter_mask_q[d] <= '1;
      else if (|arbiter_grant[d])
        arbiter_mask_q[d] <= ~(arbiter_grant[d] | (arbiter_grant[d] - SOURCES'(1)));
    end
  end

  // register the granted records
  always_ff @(posedge clk) begin
    for (int d = 0; d < SLICES; d++) begin
      if (!rst_n)
        grant_valid[d] <= 1'b0;
      else if (grant_ready[d])
        grant_valid[d] <= |arbiter_grant[d];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLICES; d++) begin
      logic [ENQ_RECORD_W-1:0] selected_record;
      logic [SOURCE_W-1:0]     selected_source;
      selected_record = '0;
      selected_source = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (arbiter_grant[d][s]) begin
          selected_record = selected_record | queue_entry_q[s][d][0];
          selected_source = selected_source | SOURCE_W'(s);
        end
      end
      if (grant_ready[d]) begin
        grant_record[d*ENQ_RECORD_W +: ENQ_RECORD_W] <= selected_record;
        grant_source[d*SOURCE_W +: SOURCE_W] <= selected_source;
      end
    end
  end

endmodule
