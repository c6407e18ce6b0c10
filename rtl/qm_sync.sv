// Two-flop synchronizer
module qm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage_q;
  logic [WIDTH-1:0] second_stage_q;

  // Keep the first stage private to the second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage_q <= '0;
      second_stage_q <= '0;
    end else begin
      first_stage_q <= d;
      second_stage_q <= first_stage_q;
    end
  end

  assign q = second_stage_q;

endmodule
