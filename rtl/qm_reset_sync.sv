// Reset synchronizer
module qm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage_q;
  logic second_stage_q;
  logic scan_reset_n;

  // These are the only flops with an asynchronous reset. Assertion reaches
  // the domain at once, and release waits for two edges of clk.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage_q <= 1'b0;
      second_stage_q <= 1'b0;
    end else begin
      first_stage_q <= 1'b1;
      second_stage_q <= first_stage_q;
    end
  end

  // Hand the raw pin to the domain in scan mode
  // The raw pin passes a gate of its own, which scan_mode closes, so that
  // case analysis stops it in the functional modes. As a mux it was mapped
  // with a redundant term that kept the raw pin sensitized.
  assign scan_reset_n = rst_n_in & scan_mode;
  assign rst_n_out = scan_reset_n | (second_stage_q & !scan_mode);

endmodule
