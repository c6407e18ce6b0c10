// Block occupancy counter
module qm_block_occupancy
  import qm_pkg::*;
#(
  localparam int BLOCK_COUNT_W = 15,
  localparam int BLOCK_THRESHOLD_W = 14,
  localparam int ROOM_W = 16
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   scan_mode,
  input  logic [SLICES*CELLS_PER_PACKET_W-1:0]   candidate_cells,
  input  logic [SLICES*CELLS_PER_PACKET_W-1:0]   refund_cells,
  input  logic [SLICES*CELLS_PER_PACKET_W-1:0]   released_cells,
  input  logic [BLOCK_THRESHOLD_W-1:0]           block_threshold,
  output logic [BLOCK_COUNT_W-1:0]               block_occupancy,
  output logic signed [ROOM_W-1:0]               block_room
);

  localparam int CANDIDATE_SUM_W = CELLS_PER_PACKET_W + 3;
  localparam int DECREMENT_SUM_W = CELLS_PER_PACKET_W + 4;

  logic [CANDIDATE_SUM_W-1:0] candidate_sum_q;
  logic [DECREMENT_SUM_W-1:0] decrement_sum_q;
  logic [BLOCK_COUNT_W-1:0]   block_count_q;
  logic                       count_enable;
  logic                       count_clk;

  // Add every candidate one cycle before its decision, so that the check
  // misses only the packets decided in the same cycle. Refunds of dropped
  // packets and releases arrive two cycles later, which only makes the
  // check stricter.
  always_ff @(posedge clk) begin
    logic [CANDIDATE_SUM_W-1:0] candidates;
    logic [DECREMENT_SUM_W-1:0] decrements;
    candidates = '0;
    decrements = '0;
    for (int s = 0; s < SLICES; s++) begin
      candidates = candidates + CANDIDATE_SUM_W'(candidate_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]);
      decrements = decrements + DECREMENT_SUM_W'(refund_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W])
                              + DECREMENT_SUM_W'(released_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]);
    end
    if (!rst_n) begin
      candidate_sum_q <= '0;
      decrement_sum_q <= '0;
    end else begin
      candidate_sum_q <= candidates;
      decrement_sum_q <= decrements;
    end
  end

  // update the count, which holds while both sums are zero
  assign count_enable = !rst_n || (|candidate_sum_q) || (|decrement_sum_q);

  qm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      block_count_q <= '0;
    else
      block_count_q <= block_count_q + BLOCK_COUNT_W'(candidate_sum_q) - BLOCK_COUNT_W'(decrement_sum_q);
  end

  assign block_occupancy = block_count_q;
  assign block_room = $signed(ROOM_W'(block_threshold)) - $signed(ROOM_W'(block_count_q));

endmodule
