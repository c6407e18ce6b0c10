// Admission for one slice
module qm_admission
  import qm_pkg::*;
#(
  parameter int OUT_DEPTH = 2,
  localparam int ENQ_RECORD_W = LEN_W + 2 + CELL_W + CLASS_W + PORT_W,
  localparam int PORT_COUNT_W = 11,
  localparam int SLICE_COUNT_W = 12,
  localparam int ROOM_W = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                scan_mode,

  input  logic                                grant_valid,
  input  logic [SOURCE_W-1:0]                 grant_source,
  input  logic [ENQ_RECORD_W-1:0]             grant_record,
  output logic                                grant_ready,

  input  logic [PORTS_PER_SLICE*PORT_COUNT_W-1:0] port_threshold,
  input  logic [SLICE_COUNT_W-1:0]            slice_threshold,
  input  logic signed [ROOM_W-1:0]            block_room,
  output logic [CELLS_PER_PACKET_W-1:0]       candidate_cells,
  output logic [CELLS_PER_PACKET_W-1:0]       refund_cells,
  output logic [CELLS_PER_PACKET_W-1:0]       released_cells,

  input  logic                                release_valid,
  input  logic [PORT_W-1:0]                   release_port,
  input  logic [CELLS_PER_PACKET_W-1:0]       release_cells,

  output logic                                drop_event,
  output logic [PORTS_PER_SLICE*PORT_COUNT_W-1:0] port_occupancy,
  output logic [SLICE_COUNT_W-1:0]            slice_occupancy,

  output logic                                enq_valid,
  input  logic                                enq_ready,
  output logic [SOURCE_W-1:0]                 enq_source,
  output logic [PORT_W-1:0]                   enq_port,
  output logic [CLASS_W-1:0]                  enq_class,
  output logic [CELL_W-1:0]                   enq_cell,
  output logic                                enq_start,
  output logic                                enq_end,
  output logic [LEN_W-1:0]                    enq_length,
  output logic                                enq_drop
);

  localparam int START_BIT = PORT_W + CLASS_W + CELL_W;
  localparam int LENGTH_LSB = START_BIT + 2;
  localparam int OUT_W = SOURCE_W + 1 + ENQ_RECORD_W;

  // length stage
  logic                          length_valid_q;
  logic [SOURCE_W-1:0]           length_source_q;
  logic [ENQ_RECORD_W-1:0]       length_record_q;
  logic [CELLS_PER_PACKET_W-1:0] length_cells_q;

  // decision stage
  logic                          decide_valid_q;
  logic [SOURCE_W-1:0]           decide_source_q;
  logic [ENQ_RECORD_W-1:0]       decide_record_q;
  logic [CELLS_PER_PACKET_W-1:0] decide_cells_q;
  logic [PORTS_PER_SLICE-1:0]    decide_port_q;
  logic                          decide_start;
  logic                          decide_moves;
  logic                          decide_ready;
  logic                          length_ready;

  // counters and per-source state
  logic [PORT_COUNT_W-1:0]       port_count [PORTS_PER_SLICE];
  logic [SLICE_COUNT_W-1:0]      slice_count_q;
  logic [SOURCES-1:0]            dropping_q;
  logic                          release_valid_q;
  logic [PORTS_PER_SLICE-1:0]    release_port_q;
  logic [CELLS_PER_PACKET_W-1:0] release_cells_q;

  // checks
  logic [PORT_COUNT_W-1:0]       port_count_selected;
  logic [PORT_COUNT_W-1:0]       port_threshold_selected;
  logic [PORT_COUNT_W:0]         port_sum;
  logic [SLICE_COUNT_W:0]        slice_sum;
  logic                          admit;
  logic                          charge;
  logic                          drop;

  // updates
  logic signed [CELLS_PER_PACKET_W:0] cells_less_release;
  logic [PORT_COUNT_W-1:0]       port_count_released;
  logic [PORT_COUNT_W-1:0]       port_count_both;
  logic [PORT_COUNT_W-1:0]       port_count_decided;
  logic [PORT_COUNT_W-1:0]       port_count_decided_released;

  // gated clocks
  logic                          length_enable;
  logic                          length_clk;
  logic                          decide_enable;
  logic                          decide_clk;
  logic                          release_clk;
  logic                          out_last_enable;
  logic                          out_last_clk;

  // output queue toward the slice, entry 0 at the pins
  logic [OUT_DEPTH-1:0]          out_used_q;
  logic [OUT_W-1:0]              out_entry [OUT_DEPTH];
  logic [OUT_W-1:0]              out_last_q;
  logic [OUT_DEPTH-1:0]          out_used_after_pop;
  logic [OUT_DEPTH-1:0]          out_free_slot;
  logic                          delivered;

  // Let a stage advance when the one behind it can take its record. Every
  // ready comes from registers, so the arbiter sees it early in the cycle.
  assign decide_moves = decide_valid_q & ~out_used_q[OUT_DEPTH-1];
  assign decide_ready = ~decide_valid_q | decide_moves;
  assign length_ready = ~length_valid_q | decide_ready;
  assign grant_ready = length_ready;

  // compute the packet size
  always_ff @(posedge clk) begin
    if (!rst_n)
      length_valid_q <= 1'b0;
    else if (length_ready)
      length_valid_q <= grant_valid;
  end

  // The stage records are read only under their valid flags, so each
  // loads only when a valid record steps in.
  assign length_enable = length_ready && grant_valid;

  qm_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_enable),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length_source_q <= grant_source;
    length_record_q <= grant_record;
    length_cells_q <= cells_of_length(grant_record[LENGTH_LSB +: LEN_W]);
  end

  // Offer the candidate to the block counter as it enters the decision
  // stage, so that it is counted once even when the decision waits.
  assign candidate_cells = (length_valid_q && decide_ready && length_record_q[START_BIT]) ? length_cells_q : '0;

  // step into the decision stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      decide_valid_q <= 1'b0;
    else if (decide_ready)
      decide_valid_q <= length_valid_q;
  end

  assign decide_enable = decide_ready && length_valid_q;

  qm_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_enable),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_source_q <= length_source_q;
    decide_record_q <= length_record_q;
    decide_cells_q <= length_cells_q;
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      decide_port_q[p] <= (length_record_q[PORT_W-1:0] == PORT_W'(p));
  end

  assign decide_start = decide_moves & decide_record_q[START_BIT];

  // select the counter and threshold of the port
  always_comb begin
    port_count_selected = '0;
    port_threshold_selected = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++) begin
      if (decide_port_q[p]) begin
        port_count_selected = port_count_selected | port_count[p];
        port_threshold_selected = port_threshold_selected | port_threshold[p*PORT_COUNT_W +: PORT_COUNT_W];
      end
    end
  end

  // Check the three thresholds. The block room is negative once the counter
  // has passed its threshold, so its compare is kept signed on both sides.
  assign port_sum = {1'b0, port_count_selected} + (PORT_COUNT_W+1)'(decide_cells_q);
  assign slice_sum = {1'b0, slice_count_q} + (SLICE_COUNT_W+1)'(decide_cells_q);
  assign admit = (port_sum <= {1'b0, port_threshold_selected})
               & (slice_sum <= {1'b0, slice_threshold})
               & (block_room >= $signed(ROOM_W'(decide_cells_q)));
  assign charge = decide_start & admit;
  assign drop = decide_start ? ~admit : dropping_q[decide_source_q];

  // keep the decision for the rest of the packet
  always_ff @(posedge clk) begin
    if (!rst_n)
      dropping_q <= '0;
    else if (decide_start)
      dropping_q[decide_source_q] <= ~admit;
  end

  // take releases one cycle after the return path
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid_q <= 1'b0;
    else
      release_valid_q <= release_valid;
  end

  // load the release fields, read only under release_valid_q
  qm_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_valid),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_cells_q <= release_cells;
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      release_port_q[p] <= (release_port == PORT_W'(p));
  end

  assign released_cells = release_valid_q ? release_cells_q : '0;

  // Form the three possible new values of a port counter ahead of the
  // decision, so that only the final select waits for it.
  assign cells_less_release = $signed({1'b0, decide_cells_q}) - $signed({1'b0, release_cells_q});
  assign port_count_both = port_count_selected + PORT_COUNT_W'(cells_less_release);

  always_comb begin
    port_count_released = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++) begin
      if (release_port_q[p])
        port_count_released = port_count_released | port_count[p];
    end
    port_count_released = port_count_released - PORT_COUNT_W'(release_cells_q);
  end

  // Gate each port counter on any packet start at its port, admitted or
  // not, to keep the admission compare out of the enable. A refused start
  // then loads the counter's own value through the shared select below, so
  // the ports need no hold multiplexer of their own.
  assign port_count_decided = admit ? port_sum[PORT_COUNT_W-1:0] : port_count_selected;
  assign port_count_decided_released = admit ? port_count_both : port_count_released;

  // update the port counters
  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : g_port
    logic [PORT_COUNT_W-1:0] count_q;
    logic                    port_enable;
    logic                    port_clk;

    assign port_enable = !rst_n || (decide_start && decide_port_q[p]) || (release_valid_q && release_port_q[p]);

    qm_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!rst_n)
        count_q <= '0;
      else if (decide_start && decide_port_q[p] && release_valid_q && release_port_q[p])
        count_q <= port_count_decided_released;
      else if (decide_start && decide_port_q[p])
        count_q <= port_count_decided;
      else
        count_q <= port_count_released;
    end

    assign port_count[p] = count_q;
  end

  // update the slice counter
  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_count_q <= '0;
    else if (charge && release_valid_q)
      slice_count_q <= slice_count_q + SLICE_COUNT_W'(cells_less_release);
    else if (charge)
      slice_count_q <= slice_sum[SLICE_COUNT_W-1:0];
    else if (release_valid_q)
      slice_count_q <= slice_count_q - SLICE_COUNT_W'(release_cells_q);
  end

  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : g_port_occupancy
    assign port_occupancy[p*PORT_COUNT_W +: PORT_COUNT_W] = port_count[p];
  end

  assign slice_occupancy = slice_count_q;

  // report drops and refunds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      refund_cells <= '0;
    end else begin
      drop_event <= decide_start & ~admit;
      refund_cells <= (decide_start && !admit) ? decide_cells_q : '0;
    end
  end

  // queue records for the slice pins
  assign delivered = out_used_q[0] & enq_ready;
  assign out_used_after_pop = delivered ? (out_used_q >> 1) : out_used_q;
  assign out_free_slot = ~out_used_after_pop & {out_used_after_pop[OUT_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_used_q <= '0;
    else if (decide_moves)
      out_used_q <= {out_used_after_pop[OUT_DEPTH-2:0], 1'b1};
    else
      out_used_q <= out_used_after_pop;
  end

  // Entry 0 drives the slice pins even while empty, so each entry keeps
  // exactly its old loads.
  for (genvar i = 0; i < OUT_DEPTH - 1; i++) begin : g_out_entry
    logic [OUT_W-1:0] entry_q;
    logic             out_entry_enable;
    logic             out_entry_clk;

    assign out_entry_enable = (decide_moves && out_free_slot[i]) || delivered;

    qm_clock_gate u_out_entry_gate (
      .clk         (clk),
      .enable      (out_entry_enable),
      .test_enable (scan_en),
      .gated_clk   (out_entry_clk)
    );

    always_ff @(posedge out_entry_clk) begin
      if (decide_moves && out_free_slot[i])
        entry_q <= {decide_source_q, drop, decide_record_q};
      else
        entry_q <= out_entry[i+1];
    end

    assign out_entry[i] = entry_q;
  end

  assign out_last_enable = decide_moves && out_free_slot[OUT_DEPTH-1];

  qm_clock_gate u_out_last_gate (
    .clk         (clk),
    .enable      (out_last_enable),
    .test_enable (scan_en),
    .gated_clk   (out_last_clk)
  );

  always_ff @(posedge out_last_clk) begin
    out_last_q <= {decide_source_q, drop, decide_record_q};
  end

  assign out_entry[OUT_DEPTH-1] = out_last_q;

  // drive the slice pins
  assign enq_valid = out_used_q[0];
  assign {enq_source, enq_drop, enq_length, enq_end, enq_start, enq_cell, enq_class, enq_port} = out_entry[0];

endmodule
