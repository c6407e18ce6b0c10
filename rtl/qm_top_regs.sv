// Top-level registers
module qm_top_regs
  import qm_pkg::*;
#(
  localparam int PORT_COUNT_W = 11,
  localparam int SLICE_COUNT_W = 12,
  localparam int BLOCK_COUNT_W = 15,
  localparam int BLOCK_THRESHOLD_W = 14,
  localparam int DROP_COUNT_W = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              reg_valid,
  input  logic                              reg_write,
  input  logic [REG_ADDR_W-1:0]             reg_addr,
  input  logic [REG_DATA_W-1:0]             reg_wdata,
  output logic                              reg_ack,
  output logic [REG_DATA_W-1:0]             reg_rdata,

  output logic [PORTS*PORT_COUNT_W-1:0]     port_threshold,
  output logic [SLICES*SLICE_COUNT_W-1:0]   slice_threshold,
  output logic [BLOCK_THRESHOLD_W-1:0]      block_threshold,

  input  logic [PORTS*PORT_COUNT_W-1:0]     port_occupancy,
  input  logic [SLICES*SLICE_COUNT_W-1:0]   slice_occupancy,
  input  logic [BLOCK_COUNT_W-1:0]          block_occupancy,
  input  logic [SLICES-1:0]                 drop_event,

  input  logic                              in_service,
  input  logic                              bist_mode,
  input  logic                              bist_done
);

  // word addresses
  localparam logic [7:0] STATUS_ADDR           = 8'h00;
  localparam logic [7:0] BLOCK_THRESHOLD_ADDR  = 8'h01;
  localparam logic [7:0] BLOCK_OCCUPANCY_ADDR  = 8'h02;
  localparam logic [7:0] SLICE_THRESHOLD_BASE  = 8'h08;
  localparam logic [7:0] SLICE_OCCUPANCY_BASE  = 8'h10;
  localparam logic [7:0] DROPPED_PACKETS_BASE  = 8'h18;
  localparam logic [7:0] PORT_THRESHOLD_BASE   = 8'h40;
  localparam logic [7:0] PORT_OCCUPANCY_BASE   = 8'h80;

  // reset values in cells
  localparam logic [PORT_COUNT_W-1:0]      PORT_THRESHOLD_RESET  = PORT_COUNT_W'(512);
  localparam logic [SLICE_COUNT_W-1:0]     SLICE_THRESHOLD_RESET = SLICE_COUNT_W'(896);
  localparam logic [BLOCK_THRESHOLD_W-1:0] BLOCK_THRESHOLD_RESET = BLOCK_THRESHOLD_W'(7168);

  logic                          request_q;
  logic                          write_q;
  logic [REG_ADDR_W-1:0]         addr_q;
  logic [BLOCK_THRESHOLD_W-1:0]  wdata_q;

  logic [PORT_COUNT_W-1:0]       port_threshold_q [PORTS];
  logic [SLICE_COUNT_W-1:0]      slice_threshold_q [SLICES];
  logic [BLOCK_THRESHOLD_W-1:0]  block_threshold_q;
  logic [DROP_COUNT_W-1:0]       dropped_q [SLICES];
  logic [REG_DATA_W-1:0]         read_data;

  // register the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_q <= 1'b0;
    else
      request_q <= reg_valid;
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata[BLOCK_THRESHOLD_W-1:0];
    end
  end

  // write the thresholds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_threshold_q <= BLOCK_THRESHOLD_RESET;
      for (int s = 0; s < SLICES; s++)
        slice_threshold_q[s] <= SLICE_THRESHOLD_RESET;
      for (int p = 0; p < PORTS; p++)
        port_threshold_q[p] <= PORT_THRESHOLD_RESET;
    end else if (request_q && write_q) begin
      if (addr_q == BLOCK_THRESHOLD_ADDR)
        block_threshold_q <= wdata_q;
      for (int s = 0; s < SLICES; s++)
        if (addr_q == SLICE_THRESHOLD_BASE + 8'(s))
          slice_threshold_q[s] <= wdata_q[SLICE_COUNT_W-1:0];
      for (int p = 0; p < PORTS; p++)
        if (addr_q == PORT_THRESHOLD_BASE + 8'(p))
          port_threshold_q[p] <= wdata_q[PORT_COUNT_W-1:0];
    end
  end

  // A write clears a drop counter, and a drop in the same cycle is counted
  // after the clear.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n)
        dropped_q[s] <= '0;
      else if (request_q && write_q && addr_q == DROPPED_PACKETS_BASE + 8'(s))
        dropped_q[s] <= DROP_COUNT_W'(drop_event[s]);
      else if (drop_event[s] && dropped_q[s] != '1)
        dropped_q[s] <= dropped_q[s] + DROP_COUNT_W'(1);
    end
  end

  // select the read data
  always_comb begin
    read_data = '0;
    if (addr_q == STATUS_ADDR)
      read_data = REG_DATA_W'({bist_done, bist_mode, in_service});
    if (addr_q == BLOCK_THRESHOLD_ADDR)
      read_data = REG_DATA_W'(block_threshold_q);
    if (addr_q == BLOCK_OCCUPANCY_ADDR)
      read_data = REG_DATA_W'(block_occupancy);
    if (addr_q[7:3] == SLICE_THRESHOLD_BASE[7:3])
      read_data = REG_DATA_W'(slice_threshold_q[addr_q[2:0]]);
    if (addr_q[7:3] == SLICE_OCCUPANCY_BASE[7:3])
      read_data = REG_DATA_W'(slice_occupancy[addr_q[2:0]*SLICE_COUNT_W +: SLICE_COUNT_W]);
    if (addr_q[7:3] == DROPPED_PACKETS_BASE[7:3])
      read_data = REG_DATA_W'(dropped_q[addr_q[2:0]]);
    if (addr_q[7:6] == PORT_THRESHOLD_BASE[7:6])
      read_data = REG_DATA_W'(port_threshold_q[addr_q[5:0]]);
    if (addr_q[7:6] == PORT_OCCUPANCY_BASE[7:6])
      read_data = REG_DATA_W'(port_occupancy[addr_q[5:0]*PORT_COUNT_W +: PORT_COUNT_W]);
  end

  // answer one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request_q;
      reg_rdata <= (request_q && !write_q) ? read_data : '0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_threshold
    assign port_threshold[p*PORT_COUNT_W +: PORT_COUNT_W] = port_threshold_q[p];
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_threshold
    assign slice_threshold[s*SLICE_COUNT_W +: SLICE_COUNT_W] = slice_threshold_q[s];
  end

  assign block_threshold = block_threshold_q;

endmodule
