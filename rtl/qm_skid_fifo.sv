// Two-entry skid queue
module qm_skid_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  logic [1:0]       used_q;
  logic [WIDTH-1:0] entry_q [2];
  logic             push;
  logic             pop;
  logic [1:0]       used_after_pop;
  logic [1:0]       free_slot;

  // Ready depends only on the entries held and never on pop_ready, so the
  // second entry takes the push of a cycle in which the output stalls.
  assign push_ready = ~used_q[1];
  assign pop_valid = used_q[0];
  assign pop_data = entry_q[0];

  assign push = push_valid & push_ready;
  assign pop = pop_valid & pop_ready;
  assign used_after_pop = pop ? (used_q >> 1) : used_q;
  assign free_slot = ~used_after_pop & {used_after_pop[0], 1'b1};

  // track the entries
  always_ff @(posedge clk) begin
    if (!rst_n)
      used_q <= '0;
    else if (push)
      used_q <= {used_after_pop[0], 1'b1};
    else
      used_q <= used_after_pop;
  end

  // shift toward the output
  always_ff @(posedge clk) begin
    if (push && free_slot[0])
      entry_q[0] <= push_data;
    else if (pop)
      entry_q[0] <= entry_q[1];
    if (push && free_slot[1])
      entry_q[1] <= push_data;
  end

endmodule
