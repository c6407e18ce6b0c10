// Block cell count, RTL against mutant

// share of one slice, from the slice proof
`ifndef PART_BOUND
`define PART_BOUND 2040
`endif
`ifdef PROVE_SUMS
`define SUM_PROPERTY assert
`elsif PROVE_COUNT
`define SUM_PROPERTY assume
`define COUNT_PROPERTY assert
`elsif PROVE_OUTPUTS
`define SUM_PROPERTY assume
`define COUNT_PROPERTY assume
`define OUTPUT_CHECKS
`else
`define OUTPUT_CHECKS
`endif

module block_count_miter
  import qm_pkg::*;
#(
  localparam int CELLS_W = CELLS_PER_PACKET_W,
  localparam int BLOCK_COUNT_W = 15,
  localparam int BLOCK_THRESHOLD_W = 14,
  localparam int ROOM_W = 16,
  localparam int PART_BOUND = `PART_BOUND
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic [SLICES*CELLS_W-1:0]     candidate_cells,
  input logic [SLICES*CELLS_W-1:0]     refund_cells,
  input logic [SLICES*CELLS_W-1:0]     released_cells,
  input logic [BLOCK_THRESHOLD_W-1:0]  block_threshold
);

  logic [BLOCK_COUNT_W-1:0] occupancy_a, occupancy_b;
  logic signed [ROOM_W-1:0] room_a, room_b;

  clock_steps u_clock (.clk);

  logic first_q = 1'b1;
  always_ff @(posedge clk)
    first_q <= 1'b0;

  // power-up reset
  always_comb
    if (first_q)
      assume (!rst_n);

  qm_block_occupancy u_a (
    .clk, .rst_n, .scan_mode(1'b0), .scan_en(1'b0), .candidate_cells, .refund_cells, .released_cells, .block_threshold,
    .block_occupancy(occupancy_a), .block_room(room_a)
  );

  qm_block_occupancy_mutant u_b (
    .clk, .rst_n, .scan_mode(1'b0), .scan_en(1'b0), .candidate_cells, .refund_cells, .released_cells, .block_threshold,
    .block_occupancy(occupancy_b), .block_room(room_b)
  );

  // each slice's terms of the counter's sums, and its part of the count
  logic [BLOCK_COUNT_W-1:0] slice_candidate [SLICES];
  logic [BLOCK_COUNT_W-1:0] slice_decrement [SLICES];
  logic [BLOCK_COUNT_W-1:0] slice_part [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [CELLS_W-1:0]       candidate_q;
    logic [CELLS_W:0]         decrement_q;
    logic [BLOCK_COUNT_W-1:0] part_q;

    block_count_part u_part (
      .clk, .rst_n,
      .candidate_cells(candidate_cells[s*CELLS_W +: CELLS_W]),
      .refund_cells(refund_cells[s*CELLS_W +: CELLS_W]),
      .released_cells(released_cells[s*CELLS_W +: CELLS_W]),
      .candidate_q, .decrement_q, .part_q
    );

    // The slice proof shows that no slice's part exceeds its share, with
    // any admission decisions, so the slices may be taken one at a time.
    always_comb
      assume (part_q <= BLOCK_COUNT_W'(PART_BOUND));

    assign slice_candidate[s] = BLOCK_COUNT_W'(candidate_q);
    assign slice_decrement[s] = BLOCK_COUNT_W'(decrement_q);
    assign slice_part[s] = part_q;
  end

  // Sums of the slices' terms in the counter's order, and a running total
  // of the parts for every prefix of the slices. Each total moves as its
  // prefix of the counter's sums does, which keeps each step of the proof
  // to a few terms.
  logic [BLOCK_COUNT_W-1:0] candidate_prefix [SLICES+1];
  logic [BLOCK_COUNT_W-1:0] decrement_prefix [SLICES+1];
  logic [BLOCK_COUNT_W-1:0] part_prefix_q [SLICES+1];

  assign candidate_prefix[0] = '0;
  assign decrement_prefix[0] = '0;
  assign part_prefix_q[0] = '0;

  for (genvar s = 1; s <= SLICES; s++) begin : g_prefix
    assign candidate_prefix[s] = candidate_prefix[s-1] + slice_candidate[s-1];
    assign decrement_prefix[s] = decrement_prefix[s-1] + slice_decrement[s-1];

    always_ff @(posedge clk)
      if (!rst_n)
        part_prefix_q[s] <= '0;
      else
        part_prefix_q[s] <= part_prefix_q[s] + candidate_prefix[s] - decrement_prefix[s];

`ifdef SUM_PROPERTY
    always_comb
      if (!first_q)
        `SUM_PROPERTY (part_prefix_q[s] == part_prefix_q[s-1] + slice_part[s-1]);
`endif
  end

  // The proof is taken in three layers, each proved with the layers below
  // it assumed: the sums, then the count, both of which hold as equations
  // modulo the counter's width whatever the parts are, and then the
  // outputs, which follow from both and the parts' bound in the same cycle.
  // The mutant keeps the low bits of the count in any case.
`ifdef SUM_PROPERTY
  always_comb
    if (!first_q) begin
      `SUM_PROPERTY (BLOCK_COUNT_W'(u_a.candidate_sum_q) == candidate_prefix[SLICES]);
      `SUM_PROPERTY (BLOCK_COUNT_W'(u_a.decrement_sum_q) == decrement_prefix[SLICES]);
      `SUM_PROPERTY (u_b.candidate_sum_q == u_a.candidate_sum_q);
      `SUM_PROPERTY (u_b.decrement_sum_q == u_a.decrement_sum_q);
    end
`endif

`ifdef COUNT_PROPERTY
  always_comb
    if (!first_q) begin
      `COUNT_PROPERTY (u_a.block_count_q == part_prefix_q[SLICES]);
      `COUNT_PROPERTY (u_b.block_count_stored[BLOCK_COUNT_W-2:0] == u_a.block_count_q[BLOCK_COUNT_W-2:0]);
    end
`endif

  // outputs once the reset has been seen
`ifdef OUTPUT_CHECKS
  always_comb
    if (!first_q) begin
      top_bit_clear: assert (!u_a.block_count_q[BLOCK_COUNT_W-1]);
      same_occupancy: assert (occupancy_b == occupancy_a);
      same_room: assert (room_b == room_a);
    end
`endif

endmodule
