// March C- sequencer
module qm_bist_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic       bist_start,
  output logic       bist_done,
  output logic       bist_ren,
  output logic       bist_wen,
  output logic [6:0] bist_addr,
  output logic       bist_wdata,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [6:0] address;
  logic       descending;
  logic       last_address;
  logic       read_expect;
  logic       step_load;
  logic       step_clk;

  // decode the element
  assign descending = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);
  assign read_expect = (element == UP_R1_W0) || (element == DOWN_R1_W0);

  // drive the collars
  assign bist_ren = running && (element != UP_W0);
  assign bist_wen = running && (element != UP_R0);
  assign bist_addr = address;
  assign bist_wdata = (element == UP_R0_W1) || (element == DOWN_R0_W1);

  // step through addresses and elements
  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (bist_start)
      running <= 1'b1;
    else if (running && last_address && (element == UP_R0))
      running <= 1'b0;
  end

  // address and element
  assign step_load = !rst_n || bist_start || (running && !(last_address && (element == UP_R0)));

  qm_clock_gate u_step_gate (.clk (clk), .enable (step_load), .test_enable (scan_en), .gated_clk (step_clk));

  always_ff @(posedge step_clk) begin
    if (!rst_n || bist_start) begin
      element <= UP_W0;
      address <= 7'd0;
    end else if (last_address) begin
      element <= element + 3'd1;
      address <= ((element == UP_R1_W0) || (element == DOWN_R0_W1)) ? 7'd127 : 7'd0;
    end else begin
      address <= descending ? address - 7'd1 : address + 7'd1;
    end
  end

  // follow each read with its compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_check <= bist_ren;
      bist_clear <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    bist_expect <= read_expect;
  end

  // Raise done with the last compare, so that the collars' fail flags settle
  // on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      bist_done <= 1'b0;
    end else if (bist_check && !running) begin
      bist_done <= 1'b1;
    end
  end

endmodule
