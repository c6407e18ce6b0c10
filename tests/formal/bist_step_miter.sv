// BIST step gate, RTL against mutant
module bist_step_miter (
  input logic clk,
  input logic rst_n,
  input logic bist_start
);

  logic       done_a, done_b, ren_a, ren_b, wen_a, wen_b, wdata_a, wdata_b;
  logic       check_a, check_b, expect_a, expect_b, clear_a, clear_b;
  logic [6:0] addr_a, addr_b;

  qm_bist_seq u_a (.clk, .rst_n, .scan_mode(1'b0), .scan_en(1'b0), .bist_start, .bist_done(done_a), .bist_ren(ren_a),
    .bist_wen(wen_a), .bist_addr(addr_a), .bist_wdata(wdata_a), .bist_check(check_a),
    .bist_expect(expect_a), .bist_clear(clear_a));
  qm_bist_seq_mutant u_b (.clk, .rst_n, .scan_mode(1'b0), .scan_en(1'b0), .bist_start, .bist_done(done_b), .bist_ren(ren_b),
    .bist_wen(wen_b), .bist_addr(addr_b), .bist_wdata(wdata_b), .bist_check(check_b),
    .bist_expect(expect_b), .bist_clear(clear_b));

  clock_steps u_clock (.clk);

  // Both copies power up in one state, reset or not.
  logic first_q = 1'b1;
  always_ff @(posedge clk)
    first_q <= 1'b0;

  always_comb
    if (first_q) begin
      assume (u_b.running == u_a.running);
      assume (u_b.element == u_a.element);
      assume (u_b.address == u_a.address);
      assume (u_b.bist_check == u_a.bist_check);
      assume (u_b.bist_clear == u_a.bist_clear);
      assume (u_b.bist_expect == u_a.bist_expect);
      assume (u_b.bist_done == u_a.bist_done);
    end

  // The collars use the address only with a read or a write, and the check
  // register takes it for the compare that follows a read. Compare it only
  // then, unless the bad-input run asks for every cycle.
  always_comb begin
    same_done: assert (done_b == done_a);
    same_read_enable: assert (ren_b == ren_a);
    same_write_enable: assert (wen_b == wen_a);
    same_write_data: assert (wdata_b == wdata_a);
    same_check: assert (check_b == check_a);
    same_expect: assert (expect_b == expect_a);
    same_clear: assert (clear_b == clear_a);
`ifdef ADDRESS_ALWAYS
    same_address: assert (addr_b == addr_a);
`else
    if (ren_a || wen_a)
      same_address: assert (addr_b == addr_a);
`endif
  end

endmodule
