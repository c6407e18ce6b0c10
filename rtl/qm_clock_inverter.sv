// Write clock inverter
module qm_clock_inverter (
  input  logic clk_in,
  output logic clk_out
);

  assign clk_out = ~clk_in;

endmodule
