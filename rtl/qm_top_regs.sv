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
  input  logic                              scan_en,
  input  logic                              scan_mode,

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

  logic [PORT_COUNT_W-1:0]       port_threshold_word [PORTS];
  logic [SLICE_COUNT_W-1:0]      slice_threshold_word [SLICES];
  logic [BLOCK_THRESHOLD_W-1:0]  block_threshold_q;
  logic [DROP_COUNT_W-1:0]       dropped [SLICES];
  logic [REG_DATA_W-1:0]         read_data;
  logic                          write_request;
  logic                          request_clk;
  logic                          block_threshold_enable;
  logic                          block_threshold_clk;
  logic                          answer_enable;
  logic                          answer_clk;

  // register the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_q <= 1'b0;
    else
      request_q <= reg_valid;
  end

  qm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[BLOCK_THRESHOLD_W-1:0];
  end

  assign write_request = request_q && write_q;

  // write the block threshold
  assign block_threshold_enable = !rst_n || (write_request && addr_q == BLOCK_THRESHOLD_ADDR);

  qm_clock_gate u_block_threshold_gate (
    .clk         (clk),
    .enable      (block_threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (block_threshold_clk)
  );

  always_ff @(posedge block_threshold_clk) begin
    if (!rst_n)
      block_threshold_q <= BLOCK_THRESHOLD_RESET;
    else
      block_threshold_q <= wdata_q;
  end

  // write the slice thresholds
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_threshold
    logic [SLICE_COUNT_W-1:0] threshold_q;
    logic                     slice_threshold_enable;
    logic                     slice_threshold_clk;

    assign slice_threshold_enable = !rst_n || (write_request && addr_q == SLICE_THRESHOLD_BASE + 8'(s));

    qm_clock_gate u_slice_threshold_gate (
      .clk         (clk),
      .enable      (slice_threshold_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_threshold_clk)
    );

    always_ff @(posedge slice_threshold_clk) begin
      if (!rst_n)
        threshold_q <= SLICE_THRESHOLD_RESET;
      else
        threshold_q <= wdata_q[SLICE_COUNT_W-1:0];
    end

    assign slice_threshold_word[s] = threshold_q;
    assign slice_threshold[s*SLICE_COUNT_W +: SLICE_COUNT_W] = threshold_q;
  end

  // write the port thresholds
  for (genvar p = 0; p < PORTS; p++) begin : g_port_threshold
    logic [PORT_COUNT_W-1:0] threshold_q;
    logic                    port_threshold_enable;
    logic                    port_threshold_clk;

    assign port_threshold_enable = !rst_n || (write_request && addr_q == PORT_THRESHOLD_BASE + 8'(p));

    qm_clock_gate u_port_threshold_gate (
      .clk         (clk),
      .enable      (port_threshold_enable),
      .test_enable (scan_en),
      .gated_clk   (port_threshold_clk)
    );

    always_ff @(posedge port_threshold_clk) begin
      if (!rst_n)
        threshold_q <= PORT_THRESHOLD_RESET;
      else
        threshold_q <= wdata_q[PORT_COUNT_W-1:0];
    end

    assign port_threshold_word[p] = threshold_q;
    assign port_threshold[p*PORT_COUNT_W +: PORT_COUNT_W] = threshold_q;
  end

  // A write clears a drop counter, and a drop in the same cycle is counted
  // after the clear. A full counter stays full.
  for (genvar s = 0; s < SLICES; s++) begin : g_dropped
    logic [DROP_COUNT_W-1:0] count_q;
    logic                    clear;
    logic                    dropped_enable;
    logic                    dropped_clk;

    assign clear = write_request && addr_q == DROPPED_PACKETS_BASE + 8'(s);
    assign dropped_enable = !rst_n || clear || (drop_event[s] && count_q != '1);

    qm_clock_gate u_dropped_gate (
      .clk         (clk),
      .enable      (dropped_enable),
      .test_enable (scan_en),
      .gated_clk   (dropped_clk)
    );

    always_ff @(posedge dropped_clk) begin
      if (!rst_n)
        count_q <= '0;
      else if (clear)
        count_q <= DROP_COUNT_W'(drop_event[s]);
      else
        count_q <= count_q + DROP_COUNT_W'(1);
    end

    assign dropped[s] = count_q;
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
      read_data = REG_DATA_W'(slice_threshold_word[addr_q[2:0]]);
    if (addr_q[7:3] == SLICE_OCCUPANCY_BASE[7:3])
      read_data = REG_DATA_W'(slice_occupancy[addr_q[2:0]*SLICE_COUNT_W +: SLICE_COUNT_W]);
    if (addr_q[7:3] == DROPPED_PACKETS_BASE[7:3])
      read_data = REG_DATA_W'(dropped[addr_q[2:0]]);
    if (addr_q[7:6] == PORT_THRESHOLD_BASE[7:6])
      read_data = REG_DATA_W'(port_threshold_word[addr_q[5:0]]);
    if (addr_q[7:6] == PORT_OCCUPANCY_BASE[7:6])
      read_data = REG_DATA_W'(port_occupancy[addr_q[5:0]*PORT_COUNT_W +: PORT_COUNT_W]);
  end

  // answer one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= request_q;
  end

  // The bridge reads the data only with the acknowledge, so it loads only
  // on a request.
  assign answer_enable = !rst_n || request_q;

  qm_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_enable),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n)
      reg_rdata <= '0;
    else
      reg_rdata <= write_q ? '0 : read_data;
  end

  assign block_threshold = block_threshold_q;

endmodule
