// Register bus bridge
module qm_reg_bridge (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            scan_mode,
  input  logic            cdc_req,
  input  logic            cdc_write,
  input  logic [11:0]     cdc_addr,
  input  logic [31:0]     cdc_wdata,
  output logic            cdc_ack,
  output logic [31:0]     cdc_rdata,
  output logic            cdc_error,
  output logic [8:0]      reg_valid,
  output logic            reg_write,
  output logic [7:0]      reg_addr,
  output logic [31:0]     reg_wdata,
  input  logic [8:0]      reg_ack,
  input  logic [9*32-1:0] reg_rdata
);

  // A target gets this many cycles, counted from its valid, to acknowledge
  localparam int TIMEOUT_CYCLES = 16;

  logic        req;
  logic        start;
  logic        busy_q;
  logic        ack_q;
  logic [8:0]  target_q;
  logic [8:0]  valid_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wait_count_q;
  logic        target_hit;
  logic        timeout;
  logic        finish;
  logic [31:0] selected_rdata;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        response_clk;

  // Synchronize the ring request
  qm_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(cdc_req),
    .q(req)
  );

  // Start when a raised request finds the acknowledge low. After a core reset
  // a request that is still raised is taken again from the start.
  assign start = req & ~busy_q & ~ack_q;

  // Take the request fields while the synchronized request is high
  always_ff @(posedge core_clk) begin
    if (start) begin
      write_q <= cdc_write;
      addr_q <= cdc_addr[7:0];
      wdata_q <= cdc_wdata;
      for (int t = 0; t < 9; t++) begin
        target_q[t] <= cdc_addr[11:8] == 4'(t);
      end
    end
  end

  // Pulse the valid of the target, none for a number above eight
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (start) begin
      for (int t = 0; t < 9; t++) begin
        valid_q[t] <= cdc_addr[11:8] == 4'(t);
      end
    end else begin
      valid_q <= '0;
    end
  end

  assign reg_valid = valid_q;
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;

  // Select the acknowledging target
  assign target_hit = |(reg_ack & target_q);

  always_comb begin
    selected_rdata = '0;
    for (int t = 0; t < 9; t++) begin
      selected_rdata = selected_rdata | (reg_rdata[t*32 +: 32] & {32{target_q[t]}});
    end
  end

  // Count the cycles of the access
  assign timeout = wait_count_q == 4'(TIMEOUT_CYCLES - 1);
  assign finish = busy_q & (target_hit | timeout);

  always_ff @(posedge core_clk) begin
    if (start) begin
      wait_count_q <= '0;
    end else if (busy_q) begin
      wait_count_q <= wait_count_q + 4'd1;
    end
  end

  // Hold the response while the acknowledge is up
  qm_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata_q <= target_hit ? selected_rdata : 32'd0;
    error_q <= ~target_hit;
  end

  // Run the four-phase handshake. A request that has fallen by the end of
  // the access was abandoned by a ring reset and gets no acknowledge.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (busy_q) begin
      busy_q <= ~finish;
      ack_q <= finish & req;
    end else if (ack_q) begin
      ack_q <= req;
    end else begin
      busy_q <= req;
    end
  end

  assign cdc_ack = ack_q;
  assign cdc_rdata = rdata_q;
  assign cdc_error = error_q;

endmodule
