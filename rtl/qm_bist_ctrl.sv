// Memory BIST controller
module qm_bist_ctrl (
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic           bist_start_level,
  input  logic [5:0]     bist_select,
  output logic           bist_mode,
  output logic           bist_start,
  output logic [2:0]     slice_bist_select,
  input  logic [7:0]     slice_bist_done,
  input  logic [63:0]    slice_bist_fail,
  input  logic [8*7-1:0] slice_bist_fail_addr,
  output logic           bist_done,
  output logic [63:0]    bist_fail,
  output logic           bist_addr_valid,
  output logic [6:0]     bist_fail_addr
);

  logic        start_level;
  logic [1:0]  settle_q;
  logic        start_previous_q;
  logic        start_rise;
  logic        start_rise_q;
  logic        bist_mode_q;
  logic        bist_start_q;
  logic        done_q;
  logic [63:0] fail_q;
  logic        addr_valid_q;
  logic [6:0]  fail_addr_q;
  logic [2:0]  selected_slice;
  logic        result_enable;
  logic        result_clk;

  // Synchronize the TAP start level
  qm_sync #(
    .WIDTH(1)
  ) u_start_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(bist_start_level),
    .q(start_level)
  );

  // Count two edges after reset before trusting the synchronizer. Its
  // reset value is not the level, so its first samples must not look like a
  // rising edge.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // Detect the rising edge of the start level. The previous value resets to
  // one, so a level that is still high when core reset ends starts nothing.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_previous_q <= 1'b1;
    end else if (settle_q[1]) begin
      start_previous_q <= start_level;
    end
  end

  assign start_rise = start_level & ~start_previous_q;

  // Enter BIST mode, then start the slices one cycle later
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_rise_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      start_rise_q <= start_rise;
      bist_mode_q <= bist_mode_q | start_rise;
      bist_start_q <= start_rise_q;
    end
  end

  assign bist_mode = bist_mode_q;
  assign bist_start = bist_start_q;

  // Pass the macro select on to every slice
  assign slice_bist_select = bist_select[2:0];
  assign selected_slice = bist_select[5:3];

  // Gather results from the slices. Outside BIST mode the slices hold
  // their reset results, so the gate stays shut in func once the reset
  // values are in and opens for the whole of BIST mode, while the TAP may
  // still move the select.
  assign result_enable = !rst_n || bist_mode_q;

  qm_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= '0;
      addr_valid_q <= 1'b0;
      fail_addr_q <= '0;
    end else begin
      done_q <= &slice_bist_done;
      fail_q <= slice_bist_fail;
      addr_valid_q <= slice_bist_fail[bist_select];
      fail_addr_q <= slice_bist_fail_addr[selected_slice*7 +: 7];
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign bist_addr_valid = addr_valid_q;
  assign bist_fail_addr = fail_addr_q;

endmodule
