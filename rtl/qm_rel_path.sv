// Release return path
module qm_rel_path
  import qm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 in_service,

  input  logic [SLICES-1:0]                    rel_valid,
  output logic [SLICES-1:0]                    rel_ready,
  input  logic [SLICES*CELL_W-1:0]             rel_head,
  input  logic [SLICES*CELL_W-1:0]             rel_tail,
  input  logic [SLICES*PORT_W-1:0]             rel_port,
  input  logic [SLICES*CELLS_PER_PACKET_W-1:0] rel_cells,

  output logic [SLICES-1:0]                    slice_rel_valid,
  input  logic [SLICES-1:0]                    slice_rel_ready,
  output logic [SLICES*CELL_W-1:0]             slice_rel_head,
  output logic [SLICES*CELL_W-1:0]             slice_rel_tail,
  output logic [SLICES*CELLS_PER_PACKET_W-1:0] slice_rel_cells,

  output logic [SLICES-1:0]                    release_valid,
  output logic [SLICES*PORT_W-1:0]             release_port,
  output logic [SLICES*CELLS_PER_PACKET_W-1:0] release_cells
);

  localparam int ENTRY_W = CELLS_PER_PACKET_W + PORT_W + 2 * CELL_W;

  logic [SLICES-1:0]  fifo_ready;
  logic [ENTRY_W-1:0] fifo_out [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    // hold each release at the east edge
    qm_skid_fifo #(
      .WIDTH(ENTRY_W)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .push_valid(rel_valid[s] & in_service),
      .push_ready(fifo_ready[s]),
      .push_data({rel_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W],
                  rel_port[s*PORT_W +: PORT_W],
                  rel_tail[s*CELL_W +: CELL_W],
                  rel_head[s*CELL_W +: CELL_W]}),
      .pop_valid(slice_rel_valid[s]),
      .pop_ready(slice_rel_ready[s]),
      .pop_data(fifo_out[s])
    );

    assign rel_ready[s] = fifo_ready[s] & in_service;
    assign slice_rel_head[s*CELL_W +: CELL_W] = fifo_out[s][0 +: CELL_W];
    assign slice_rel_tail[s*CELL_W +: CELL_W] = fifo_out[s][CELL_W +: CELL_W];
    assign slice_rel_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W] = fifo_out[s][2*CELL_W+PORT_W +: CELLS_PER_PACKET_W];

    // report the release to admission as the slice takes it
    always_ff @(posedge clk) begin
      if (!rst_n)
        release_valid[s] <= 1'b0;
      else
        release_valid[s] <= slice_rel_valid[s] & slice_rel_ready[s];
    end

    always_ff @(posedge clk) begin
      release_port[s*PORT_W +: PORT_W] <= fifo_out[s][2*CELL_W +: PORT_W];
      release_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W] <= fifo_out[s][2*CELL_W+PORT_W +: CELLS_PER_PACKET_W];
    end
  end

endmodule
