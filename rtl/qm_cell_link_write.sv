// Cell link write steering
module qm_cell_link_write
  import qm_pkg::*;
(
  input  logic                        enqueue_valid,
  input  logic [CELL_W-1:0]           enqueue_cell,
  input  logic                        enqueue_end,
  input  logic [CELL_W-1:0]           enqueue_next,

  input  logic                        join_valid,
  input  logic [CELL_W-1:0]           join_cell,
  input  logic [CELL_W-1:0]           join_next,

  input  logic                        inject_armed,
  input  logic [CELL_LINK_CODE_W-1:0] inject_mask,
  output logic                        inject_used,

  output logic [1:0]                  bank_wen,
  output logic [1:0][6:0]             bank_waddr,
  output logic [1:0][63:0]            bank_wdata,
  output logic [1:0][63:0]            bank_wmask
);

  logic [CELL_LINK_CODE_W-1:0] enqueue_code;
  logic [CELL_LINK_CODE_W-1:0] enqueue_sent;
  logic [CELL_LINK_CODE_W-1:0] join_code;
  logic [1:0]                  enqueue_bank;
  logic [1:0]                  join_bank;

  // encode both writers
  qm_secded_cell_enc u_enqueue_encoder (
    .data     ({enqueue_end, enqueue_next}),
    .codeword (enqueue_code)
  );

  qm_secded_cell_enc u_join_encoder (
    .data     ({1'b0, join_next}),
    .codeword (join_code)
  );

  // Only enqueue writes take the injection mask. A join write lands in a free
  // chain, where the error would be seen by allocation alone.
  assign inject_used = enqueue_valid && inject_armed;
  assign enqueue_sent = enqueue_code ^ (inject_used ? inject_mask : '0);

  // steer each writer to the bank of its cell
  assign enqueue_bank = {enqueue_valid && enqueue_cell[CELL_W-1], enqueue_valid && !enqueue_cell[CELL_W-1]};
  assign join_bank = {join_valid && join_cell[CELL_W-1], join_valid && !join_cell[CELL_W-1]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_wen[b] = enqueue_bank[b] || join_bank[b];
      if (enqueue_bank[b]) begin
        bank_waddr[b] = enqueue_cell[8:2];
        bank_wdata[b] = {4{enqueue_sent}};
        bank_wmask[b] = 64'(16'hFFFF) << (16 * enqueue_cell[1:0]);
      end else begin
        bank_waddr[b] = join_cell[8:2];
        bank_wdata[b] = {4{join_code}};
        bank_wmask[b] = 64'(16'hFFFF) << (16 * join_cell[1:0]);
      end
    end
  end

endmodule
