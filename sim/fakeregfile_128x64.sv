// Register file macro model
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import qm_memory_defects_pkg::*;

  logic [63:0] memory [128];

  // merge under the mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A planted stuck-at bit shows on every read of its word, whatever was
  // written there, so that BIST can be tested on a faulty memory.
  always @(posedge rclk) begin
    if (ren_in) begin
      logic [63:0] word;
      word = memory[raddr_in];
      for (int i = 0; i < STUCK_BITS; i++) begin
        if (stuck_planted[i] && (raddr_in == stuck_word[i])) begin
          word[stuck_bit[i]] = stuck_value[i];
        end
      end
      rdata_out <= word;
    end
  end

endmodule
