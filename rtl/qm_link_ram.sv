// Link memory wrapper with BIST collar and scan test points
module qm_link_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_mode,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [6:0]  bist_fail_addr
);

  logic        write_clock;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        write_request;
  logic        write_leg_clk;
  logic        write_enable;
  logic [6:0]  write_address_n;
  logic [63:0] write_data_n;
  logic [63:0] write_mask_n;
  logic [6:0]  check_address;
  logic        mismatch;
  logic [63:0] macro_rdata;
  logic [15:0] test_q;
  logic [63:0] test_rdata;

  // Select the read leg with a single mux level, because raddr arrives late
  // from the walk and allocation loops.
  assign macro_ren = bist_mode ? bist_ren : ren;
  assign macro_raddr = bist_mode ? bist_addr : raddr;

  // register the write leg
  assign write_request = bist_mode ? bist_wen : wen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_request;
    end
  end

  // The macro takes address, data and mask only with write_enable, so they
  // load on a write request alone.
  qm_clock_gate u_write_leg_gate (.clk (clk), .enable (write_request), .test_enable (scan_en), .gated_clk (write_leg_clk));

  // The write leg holds its complement. The kit's flops have only an
  // inverted output, which then drives the macro pins without an inverter.
  always_ff @(posedge write_leg_clk) begin
    write_address_n <= ~(bist_mode ? bist_addr : waddr);
    write_data_n <= ~(bist_mode ? {64{bist_wdata}} : wdata);
    write_mask_n <= ~(bist_mode ? {64{1'b1}} : wmask);
  end

  // The write port runs on the inverted clock, so a registered write lands in
  // the middle of the cycle and never shares an edge with a read.
  qm_clock_inverter u_write_clock_inverter (
    .clk_in  (clk),
    .clk_out (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (write_clock),
    .ren_in    (macro_ren),
    .wen_in    (write_enable),
    .raddr_in  (macro_raddr),
    .waddr_in  (~write_address_n),
    .wdata_in  (~write_data_n),
    .wmask_in  (~write_mask_n),
    .rdata_out (macro_rdata)
  );

  // Test register. Its low byte observes the collar mux outputs in every
  // cycle, so that scan capture sees the end of the loop that reaches raddr;
  // its high byte keeps the low byte's last value.
  always_ff @(posedge clk) begin
    test_q <= {test_q[7:0], macro_ren, macro_raddr};
  end

  // In scan mode the read data handed to the logic comes from the test
  // register, rotated left by four more bits in each 16-bit lane, so the scan
  // load sets what reaches the lane and half selects.
  always_comb begin
    for (int k = 0; k < 4; k++)
      test_rdata[16 * k +: 16] = (test_q << (4 * k)) | (test_q >> ((16 - 4 * k) % 16));
  end

  assign rdata = scan_mode ? test_rdata : macro_rdata;

  // hold the address under check
  always_ff @(posedge clk) begin
    check_address <= bist_addr;
  end

  // Compare with the background after the scan-mode leg, so that BIST also
  // covers the leg's read-data inputs and scan capture reaches the comparator.
  assign mismatch = |(rdata ^ {64{bist_expect}});

  // keep the first failure
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 7'd0;
    end else if (bist_check && mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= check_address;
    end
  end

endmodule
