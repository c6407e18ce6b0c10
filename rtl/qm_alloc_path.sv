// Allocation return path
module qm_alloc_path
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_service,

  input  logic [SLICES-1:0]        slice_alloc_valid,
  output logic [SLICES-1:0]        slice_alloc_ready,
  input  logic [SLICES*CELL_W-1:0] slice_alloc_cell,

  output logic [SLICES-1:0]        alloc_valid,
  input  logic [SLICES-1:0]        alloc_ready,
  output logic [SLICES*CELL_W-1:0] alloc_cell
);

  logic [SLICES-1:0] fifo_valid;

  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    // hold each pointer at the west edge
    qm_skid_fifo #(
      .WIDTH(CELL_W)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .push_valid(slice_alloc_valid[s]),
      .push_ready(slice_alloc_ready[s]),
      .push_data(slice_alloc_cell[s*CELL_W +: CELL_W]),
      .pop_valid(fifo_valid[s]),
      .pop_ready(alloc_ready[s] & in_service),
      .pop_data(alloc_cell[s*CELL_W +: CELL_W])
    );

    assign alloc_valid[s] = fifo_valid[s] & in_service;
  end

endmodule
