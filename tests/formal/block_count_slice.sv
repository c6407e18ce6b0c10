// One slice's cells on the block count
`ifdef PROVE_PIPELINE
`define PIPELINE_PROPERTY assert
`elsif PROVE_TO_COME
`define PIPELINE_PROPERTY assume
`define TO_COME_PROPERTY assert
`elsif PROVE_COMMITTED
`define PIPELINE_PROPERTY assume
`define COMMITTED_PROPERTY assert
`elsif PROVE_CHARGE
`define PIPELINE_PROPERTY assume
`define CHARGE_PROPERTY assert
`elsif PROVE_PART
`define PIPELINE_PROPERTY assume
`define PART_PROPERTY assert
`elsif PROVE_BOUND
`define PIPELINE_PROPERTY assume
`define TO_COME_PROPERTY assume
`define COMMITTED_PROPERTY assume
`define CHARGE_PROPERTY assume
`define PART_PROPERTY assume
`endif

module block_count_slice
  import qm_pkg::*;
#(
  localparam int ENQ_RECORD_W = LEN_W + 2 + CELL_W + CLASS_W + PORT_W,
  localparam int START_BIT = PORT_W + CLASS_W + CELL_W,
  localparam int LENGTH_LSB = START_BIT + 2,
  localparam int PORT_COUNT_W = 11,
  localparam int SLICE_COUNT_W = 12,
  localparam int BLOCK_COUNT_W = 15,
  localparam int ROOM_W = 16,
  localparam int CELLS_W = CELLS_PER_PACKET_W,
  localparam int REST_W = CELLS_W - 1,
  localparam int ACCOUNT_W = BLOCK_COUNT_W,
  localparam int MAX_CELLS = 64,
  localparam int COMMITTED_BOUND = CELLS + SOURCES * (MAX_CELLS - 1),
  localparam int CHARGE_BOUND = COMMITTED_BOUND + 4 * MAX_CELLS,
  localparam int PART_BOUND = CHARGE_BOUND + 4 * MAX_CELLS
) (
  input logic                                  clk,
  input logic                                  rst_n,

  input logic                                  grant_valid,
  input logic [SOURCE_W-1:0]                   grant_source,
  input logic [ENQ_RECORD_W-1:0]               grant_record,
  input logic                                  enq_ready,
  input logic [PORTS_PER_SLICE*PORT_COUNT_W-1:0] port_threshold,
  input logic [SLICE_COUNT_W-1:0]              slice_threshold,
  input logic signed [ROOM_W-1:0]              block_room,

  input logic                                  in_service,
  input logic                                  rel_valid,
  input logic [CELL_W-1:0]                     rel_head,
  input logic [CELL_W-1:0]                     rel_tail,
  input logic [PORT_W-1:0]                     rel_port,
  input logic [CELLS_W-1:0]                    rel_cells,
  input logic                                  slice_rel_ready
);

  logic                        grant_ready;
  logic [CELLS_W-1:0]          candidate_cells;
  logic [CELLS_W-1:0]          refund_cells;
  logic [CELLS_W-1:0]          released_cells;
  logic [SLICES-1:0]           rel_ready;
  logic [SLICES-1:0]           release_valid;
  logic [SLICES*PORT_W-1:0]    release_port;
  logic [SLICES*CELLS_W-1:0]   release_cells;
  logic [CELLS_W-1:0]          candidate_q;
  logic [CELLS_W:0]            decrement_q;
  logic [BLOCK_COUNT_W-1:0]    part_q;

  clock_steps u_clock (.clk);

  // records after the first of a packet
  function automatic logic [REST_W-1:0] rest_of(input logic [CELLS_W-1:0] cells);
    return (cells == '0) ? '0 : REST_W'(cells - 1'b1);
  endfunction

  logic first_q = 1'b1;
  always_ff @(posedge clk)
    first_q <= 1'b0;

  // power-up reset
  always_comb
    if (first_q)
      assume (!rst_n);

  // Lane 0 of the release path stands for the slice's own lane.
  qm_rel_path u_rel_path (
    .clk, .rst_n, .in_service,
    .rel_valid({{(SLICES-1){1'b0}}, rel_valid}), .rel_ready,
    .rel_head({{(SLICES-1)*CELL_W{1'b0}}, rel_head}), .rel_tail({{(SLICES-1)*CELL_W{1'b0}}, rel_tail}),
    .rel_port({{(SLICES-1)*PORT_W{1'b0}}, rel_port}), .rel_cells({{(SLICES-1)*CELLS_W{1'b0}}, rel_cells}),
    .slice_rel_valid(), .slice_rel_ready({{(SLICES-1){1'b0}}, slice_rel_ready}),
    .slice_rel_head(), .slice_rel_tail(), .slice_rel_cells(),
    .release_valid, .release_port, .release_cells
  );

  qm_admission u_admission (
    .clk, .rst_n, .scan_mode(1'b0), .scan_en(1'b0),
    .grant_valid, .grant_source, .grant_record, .grant_ready,
    .port_threshold, .slice_threshold, .block_room,
    .candidate_cells, .refund_cells, .released_cells,
    .release_valid(release_valid[0]), .release_port(release_port[PORT_W-1:0]), .release_cells(release_cells[CELLS_W-1:0]),
    .drop_event(), .port_occupancy(), .slice_occupancy(),
    .enq_valid(), .enq_ready, .enq_source(), .enq_port(), .enq_class(), .enq_cell(),
    .enq_start(), .enq_end(), .enq_length(), .enq_drop()
  );

  block_count_part u_part (
    .clk, .rst_n, .candidate_cells, .refund_cells, .released_cells, .candidate_q, .decrement_q, .part_q
  );

  logic                accept;
  logic                push;
  logic [CELLS_W-1:0]  record_cells;
  logic [CELLS_W-1:0]  slice_released;

  assign accept = grant_valid && grant_ready;
  assign push = rel_valid && rel_ready[0];
  assign record_cells = cells_of_length(grant_record[LENGTH_LSB +: LEN_W]);
  assign slice_released = release_cells[CELLS_W-1:0];

  // decision stage events
  logic                exits;
  logic                exit_start;
  logic [SOURCE_W-1:0] exit_source;
  logic                exit_admitted;
  logic [CELLS_W-1:0]  refund_next;
  logic [CELLS_W-1:0]  released_next;

  assign exits = u_admission.decide_moves;
  assign exit_start = u_admission.decide_record_q[START_BIT];
  assign exit_source = u_admission.decide_source_q;
  assign exit_admitted = exits && !u_admission.drop;
  assign refund_next = (u_admission.decide_start && !u_admission.admit) ? u_admission.decide_cells_q : '0;
  assign released_next = release_valid[0] ? slice_released : '0;

  // Records still to come of each source's open packet, counted where
  // admission takes them and where they leave its decision stage.
  logic [REST_W-1:0] rest_in_q [SOURCES];
  logic [REST_W-1:0] rest_out_q [SOURCES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SOURCES; i++) begin
        rest_in_q[i] <= '0;
        rest_out_q[i] <= '0;
      end
    end else begin
      if (accept)
        rest_in_q[grant_source] <= grant_record[START_BIT] ? rest_of(record_cells) : rest_in_q[grant_source] - 1'b1;
      if (exits)
        rest_out_q[exit_source] <= exit_start ? rest_of(u_admission.decide_cells_q) : rest_out_q[exit_source] - 1'b1;
    end
  end

  // The slice's charged cells, followed from account to account:
  //   held       pointers of admitted records past the decision stage,
  //              not yet released at the pins
  //   to come    records of admitted open packets not yet past it
  //   committed  the two above, the full charge of admitted packets
  //   pending    released cells on their way to admission
  //   charge     committed, pending and the undecided candidate
  // The part of the block count then adds the decrements in flight.
  logic [ACCOUNT_W-1:0] held_q;
  logic [ACCOUNT_W-1:0] committed_q;
  logic [ACCOUNT_W-1:0] pending_q;
  logic [ACCOUNT_W-1:0] charge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      committed_q <= '0;
      pending_q <= '0;
      charge_q <= '0;
    end else begin
      held_q <= held_q + ACCOUNT_W'(exit_admitted) - (push ? ACCOUNT_W'(rel_cells) : '0);
      committed_q <= committed_q + ((exit_admitted && exit_start) ? ACCOUNT_W'(u_admission.decide_cells_q) : '0)
                                 - (push ? ACCOUNT_W'(rel_cells) : '0);
      pending_q <= pending_q + (push ? ACCOUNT_W'(rel_cells) : '0) - ACCOUNT_W'(released_next);
      charge_q <= charge_q + ACCOUNT_W'(candidate_cells) - ACCOUNT_W'(refund_next) - ACCOUNT_W'(released_next);
    end
  end

  // Cells still to come, kept as a running total over the sources below
  // each number, so that a record of one source moves every total at or
  // above it by the same amount.
  logic [ACCOUNT_W-1:0] to_come_change;
  logic [ACCOUNT_W-1:0] to_come_below_q [SOURCES+1];

  assign to_come_change = !exit_admitted ? '0
                        : exit_start ? ACCOUNT_W'(rest_of(u_admission.decide_cells_q))
                        : '1;
  assign to_come_below_q[0] = '0;

  for (genvar i = 1; i <= SOURCES; i++) begin : g_to_come
    always_ff @(posedge clk)
      if (!rst_n)
        to_come_below_q[i] <= '0;
      else if ({1'b0, exit_source} < (SOURCE_W+1)'(i))
        to_come_below_q[i] <= to_come_below_q[i] + to_come_change;
  end

  // Interface rules
  always_comb begin
    // Every packet has as many records as its length needs, and no source
    // starts a packet before its last one has ended. A zero length would
    // charge nothing for a one-cell packet.
    if (accept && grant_record[START_BIT]) begin
      assume (rest_in_q[grant_source] == '0);
`ifndef ZERO_LENGTH
      assume (grant_record[LENGTH_LSB +: LEN_W] != '0);
`endif
    end
    if (accept && !grant_record[START_BIT])
      assume (rest_in_q[grant_source] != '0);

    // Each record holds its own pointer, issued by the slice and not yet
    // returned, so no more than the slice's cells can be held.
    assume (held_q <= ACCOUNT_W'(CELLS));

    // A release gives back cells of one admitted packet, every one of
    // which has passed admission and is held until then.
    if (push) begin
      assume (rel_cells != '0);
      assume (rel_cells <= CELLS_W'(MAX_CELLS));
      assume (ACCOUNT_W'(rel_cells) <= held_q);
    end
  end

  // traffic that the rules allow
  always_comb
    if (!first_q) begin
      release_under_load: cover (held_q > 1 && released_cells != '0 && part_q > MAX_CELLS);
      open_packets_charged: cover (part_q > BLOCK_COUNT_W'(4 * MAX_CELLS));
    end

  // The proof is taken in layers, each proved with the layers below it
  // assumed: the pipeline's own facts, then each account on its own, and
  // then the bounds, which follow from both in the same cycle. No layer
  // leans on one above it, and the accounts lean on none of each other.
`ifndef PIPELINE_PROPERTY
  always_comb
    if (!first_q)
      part_bound: assert (part_q <= BLOCK_COUNT_W'(PART_BOUND));
`elsif PROVE_BOUND
  always_comb
    if (!first_q) begin
      assert (committed_q <= ACCOUNT_W'(COMMITTED_BOUND));
      assert (charge_q <= ACCOUNT_W'(CHARGE_BOUND));
      part_bound: assert (part_q <= BLOCK_COUNT_W'(PART_BOUND));
    end
`endif

`ifdef PIPELINE_PROPERTY
  logic [ACCOUNT_W-1:0] undecided;
  logic [ACCOUNT_W-1:0] in_release_path;

  // cells of the undecided packet in the decision stage
  assign undecided = (u_admission.decide_valid_q && u_admission.decide_record_q[START_BIT])
                   ? ACCOUNT_W'(u_admission.decide_cells_q) : '0;

  // cells in the release path
  assign in_release_path =
      (u_rel_path.g_lane[0].u_fifo.used_q[0] ? ACCOUNT_W'(u_rel_path.g_lane[0].u_fifo.entry_q[0][2*CELL_W+PORT_W +: CELLS_W]) : '0)
    + (u_rel_path.g_lane[0].u_fifo.used_q[1] ? ACCOUNT_W'(u_rel_path.g_lane[0].u_fifo.entry_q[1][2*CELL_W+PORT_W +: CELLS_W]) : '0)
    + ACCOUNT_W'(released_next);

  always_comb
    if (!first_q) begin
      // stage records carry the size of their own length
      if (u_admission.length_valid_q) begin
        `PIPELINE_PROPERTY (u_admission.length_cells_q == cells_of_length(u_admission.length_record_q[LENGTH_LSB +: LEN_W]));
        if (u_admission.length_record_q[START_BIT])
          `PIPELINE_PROPERTY (u_admission.length_record_q[LENGTH_LSB +: LEN_W] != '0);
      end
      if (u_admission.decide_valid_q) begin
        `PIPELINE_PROPERTY (u_admission.decide_cells_q == cells_of_length(u_admission.decide_record_q[LENGTH_LSB +: LEN_W]));
        if (u_admission.decide_record_q[START_BIT])
          `PIPELINE_PROPERTY (u_admission.decide_record_q[LENGTH_LSB +: LEN_W] != '0);
      end

      // the candidate added last is still being decided
      `PIPELINE_PROPERTY (candidate_q == '0 || ACCOUNT_W'(candidate_q) == undecided);

      // decrements in flight
      `PIPELINE_PROPERTY (refund_cells <= CELLS_W'(MAX_CELLS));
      if (u_admission.release_valid_q)
        `PIPELINE_PROPERTY (u_admission.release_cells_q <= CELLS_W'(MAX_CELLS));
      `PIPELINE_PROPERTY (decrement_q <= (CELLS_W+1)'(2 * MAX_CELLS));

      // release path
      `PIPELINE_PROPERTY (u_rel_path.g_lane[0].u_fifo.used_q != 2'b10);
      for (int e = 0; e < 2; e++)
        if (u_rel_path.g_lane[0].u_fifo.used_q[e])
          `PIPELINE_PROPERTY (u_rel_path.g_lane[0].u_fifo.entry_q[e][2*CELL_W+PORT_W +: CELLS_W] <= CELLS_W'(MAX_CELLS));
      if (release_valid[0])
        `PIPELINE_PROPERTY (slice_released <= CELLS_W'(MAX_CELLS));
      `PIPELINE_PROPERTY (pending_q == in_release_path);
    end

  // The accounts move together, so these hold as equations modulo their
  // width, with no bound needed.
`ifdef COMMITTED_PROPERTY
  always_comb
    if (!first_q)
      `COMMITTED_PROPERTY (committed_q == held_q + to_come_below_q[SOURCES]);
`endif

`ifdef CHARGE_PROPERTY
  always_comb
    if (!first_q)
      `CHARGE_PROPERTY (charge_q == committed_q + undecided + pending_q);
`endif

`ifdef PART_PROPERTY
  always_comb
    if (!first_q)
      `PART_PROPERTY (part_q + ACCOUNT_W'(candidate_q) == charge_q + ACCOUNT_W'(refund_cells) + ACCOUNT_W'(released_cells)
                                                         + ACCOUNT_W'(decrement_q));
`endif

  // The records of each source in the two stages, taken in order from the
  // count at the exit, must lead to the count at the entry.
  for (genvar i = 0; i < SOURCES; i++) begin : g_source
    logic              in_decide;
    logic              in_length;
    logic [REST_W-1:0] after_decide;
    logic [REST_W-1:0] after_length;

    assign in_decide = u_admission.decide_valid_q && (u_admission.decide_source_q == SOURCE_W'(i));
    assign in_length = u_admission.length_valid_q && (u_admission.length_source_q == SOURCE_W'(i));
    assign after_decide = !in_decide ? rest_out_q[i]
                        : u_admission.decide_record_q[START_BIT] ? rest_of(u_admission.decide_cells_q)
                        : rest_out_q[i] - 1'b1;
    assign after_length = !in_length ? after_decide
                        : u_admission.length_record_q[START_BIT] ? rest_of(u_admission.length_cells_q)
                        : after_decide - 1'b1;

    always_comb
      if (!first_q) begin
        if (in_decide)
          `PIPELINE_PROPERTY (u_admission.decide_record_q[START_BIT] == (rest_out_q[i] == '0));
        if (in_length)
          `PIPELINE_PROPERTY (u_admission.length_record_q[START_BIT] == (after_decide == '0));
        `PIPELINE_PROPERTY (rest_in_q[i] == after_length);
      end

    // cells still to come of this source's admitted packet
`ifdef TO_COME_PROPERTY
    always_comb
      if (!first_q)
        `TO_COME_PROPERTY (to_come_below_q[i+1] == to_come_below_q[i]
                           + (u_admission.dropping_q[i] ? '0 : ACCOUNT_W'(rest_out_q[i])));
`endif
  end
`endif

endmodule
