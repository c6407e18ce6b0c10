// Next-packet register, RTL against mutant
`ifndef MUTANT_QUEUE
`define MUTANT_QUEUE 11
`endif
`ifndef NO_RESET
`define NO_RESET 1'b0
`endif

module next_cell_miter
  import qm_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic                          in_service,
  input logic                          packet_valid,
  input logic [SLICE_QUEUES-1:0]       packet_queue,
  input logic [CELL_W-1:0]             packet_head,
  input logic [LEN_W-1:0]              packet_length,
  input logic [CELLS_PER_PACKET_W-1:0] packet_cells,
  input logic                          lookup_valid,
  input logic                          lookup_stall,
  input logic [SLICE_QUEUES-1:0]       lookup_queue,
  input logic [3:0][63:0]              link_rdata,
  input logic                          inject_armed,
  input logic [PKT_LINK_CODE_W-1:0]    inject_mask
);

  localparam int Q = `MUTANT_QUEUE;

  logic                                    nonempty_a, nonempty_b;
  logic [CELL_W-1:0]                       head_a, head_b;
  logic [CELLS_PER_PACKET_W-1:0]           cells_a, cells_b;
  logic                                    ren_a, ren_b;
  logic [6:0]                              raddr_a, raddr_b;
  logic [3:0]                              wen_a, wen_b;
  logic [6:0]                              waddr_a, waddr_b;
  logic [63:0]                             wdata_a, wdata_b, wmask_a, wmask_b;
  logic                                    used_a, used_b;
  logic [SLICE_QUEUES-1:0]                 qstat_a, qstat_b;
  logic [SLICE_QUEUES-1:0][CELL_W:0]       packets_a, packets_b;
  logic                                    empty_a, empty_b, fixed_a, fixed_b, bad_a, bad_b;
  logic [CELL_W:0]                         lost_a, lost_b;

  // Both copies read the same words. Their writes are proved equal below, so
  // both macros hold the same contents, and any read data covers every
  // content, injected errors included.
  qm_queue_state u_a (.clk, .rst_n, .scan_mode(1'b0), .scan_en(1'b0), .in_service, .packet_valid, .packet_queue, .packet_head, .packet_length,
    .packet_cells, .lookup_valid, .lookup_stall, .lookup_queue,
    .lookup_nonempty(nonempty_a), .lookup_head(head_a), .lookup_cells(cells_a),
    .link_ren(ren_a), .link_raddr(raddr_a), .link_rdata, .link_wen(wen_a), .link_waddr(waddr_a),
    .link_wdata(wdata_a), .link_wmask(wmask_a), .inject_armed, .inject_mask, .inject_used(used_a),
    .qstat_nonempty(qstat_a), .queue_packets(packets_a), .empty_request(empty_a),
    .link_corrected(fixed_a), .link_uncorrectable(bad_a), .packets_lost(lost_a));
  qm_queue_state_mutant u_b (.clk, .rst_n, .scan_mode(1'b0), .scan_en(1'b0), .in_service, .packet_valid, .packet_queue, .packet_head, .packet_length,
    .packet_cells, .lookup_valid, .lookup_stall, .lookup_queue,
    .lookup_nonempty(nonempty_b), .lookup_head(head_b), .lookup_cells(cells_b),
    .link_ren(ren_b), .link_raddr(raddr_b), .link_rdata, .link_wen(wen_b), .link_waddr(waddr_b),
    .link_wdata(wdata_b), .link_wmask(wmask_b), .inject_armed, .inject_mask, .inject_used(used_b),
    .qstat_nonempty(qstat_b), .queue_packets(packets_b), .empty_request(empty_b),
    .link_corrected(fixed_b), .link_uncorrectable(bad_b), .packets_lost(lost_b));

  // slice environment
  clock_steps u_clock (.clk);

  logic first_q = 1'b1;
  always_ff @(posedge clk)
    first_q <= 1'b0;

  always_comb begin
    // the slice leaves reset out of service
    assume (!in_service || rst_n);
    if (first_q && !`NO_RESET)
      assume (!in_service);

    // enqueue and request skid decode at most one queue
    assume ((packet_queue & (packet_queue - 1'b1)) == '0);
    assume ((lookup_queue & (lookup_queue - 1'b1)) == '0);
  end

  // A queue holds at most one packet per cell of the slice.
  for (genvar q = 0; q < SLICE_QUEUES; q++) begin : g_bound
    always_comb
      if (packet_valid && packet_queue[q])
        assume (u_a.count[q] < (CELL_W + 1)'(CELLS));
  end

  // Both copies power up in one state, as the same chip would.
  for (genvar q = 0; q < SLICE_QUEUES; q++) begin : g_start
    always_comb
      if (first_q) begin
        assume (u_b.head_cell[q] == u_a.head_cell[q]);
        assume (u_b.head_cells[q] == u_a.head_cells[q]);
        assume (u_b.next_cell[q] == u_a.next_cell[q]);
        assume (u_b.next_cells[q] == u_a.next_cells[q]);
        assume (u_b.tail[q] == u_a.tail[q]);
        assume (u_b.count[q] == u_a.count[q]);
      end
  end

  always_comb
    if (first_q) begin
      assume (u_b.next_valid_q == u_a.next_valid_q);
      assume (u_b.nonempty_q == u_a.nonempty_q);
      assume (u_b.fetched_valid_q == u_a.fetched_valid_q);
      assume (u_b.fetched_queue_q == u_a.fetched_queue_q);
      assume (u_b.fetched_is_head_q == u_a.fetched_is_head_q);
      assume (u_b.fetched_bad_q == u_a.fetched_bad_q);
      assume (u_b.fetched_cell_q == u_a.fetched_cell_q);
      assume (u_b.fetched_cells_q == u_a.fetched_cells_q);
      assume (u_b.reading_q == u_a.reading_q);
      assume (u_b.reading_queue_q == u_a.reading_queue_q);
      assume (u_b.reading_bank_q == u_a.reading_bank_q);
      assume (u_b.reading_half_q == u_a.reading_half_q);
      assume (u_b.packets_lost == u_a.packets_lost);
    end

  // Strengthening for induction. It fails at once without a reset at power-up,
  // so the check on a missing reset leaves it out and watches the outputs only.
`ifndef OUTPUTS_ONLY
  for (genvar q = 0; q < SLICE_QUEUES; q++) begin : g_queue
    logic fetched_next;
    assign fetched_next = u_a.fetched_here[q] && !u_a.fetched_is_head_q;

    always_comb
      if (!first_q) begin
        // packet count of the RTL copy
        assert (u_a.count[q] <= (CELL_W + 1)'(CELLS));
        assert (u_a.nonempty_q[q] == (u_a.count[q] != '0));
        if (!u_a.truncated[q] && u_a.count[q] >= (CELL_W + 1)'(2) && !u_a.in_read_data[q])
          assert (u_a.next_valid_q[q] || fetched_next);

        // copies agree but for the mutated register
        assert (u_b.head_cell[q] == u_a.head_cell[q]);
        assert (u_b.head_cells[q] == u_a.head_cells[q]);
        assert (u_b.tail[q] == u_a.tail[q]);
        assert (u_b.count[q] == u_a.count[q]);
        if (q != Q || u_a.next_valid_q[q]) begin
          assert (u_b.next_cell[q] == u_a.next_cell[q]);
          assert (u_b.next_cells[q] == u_a.next_cells[q]);
        end
      end
  end

  always_comb
    if (!first_q) begin
      assert (u_b.next_valid_q == u_a.next_valid_q);
      assert (u_b.nonempty_q == u_a.nonempty_q);
      assert (u_b.reading_q == u_a.reading_q);
      assert (u_b.reading_queue_q == u_a.reading_queue_q);
      if (u_a.reading_q) begin
        assert (u_b.reading_bank_q == u_a.reading_bank_q);
        assert (u_b.reading_half_q == u_a.reading_half_q);
      end
      assert (u_b.fetched_valid_q == u_a.fetched_valid_q);
      assert (u_b.fetched_queue_q == u_a.fetched_queue_q);
      assert (u_b.fetched_is_head_q == u_a.fetched_is_head_q);
      if (u_a.fetched_valid_q) begin
        assert (u_b.fetched_bad_q == u_a.fetched_bad_q);
        assert (u_b.fetched_cell_q == u_a.fetched_cell_q);
        assert (u_b.fetched_cells_q == u_a.fetched_cells_q);
      end
      assert (u_b.packets_lost == u_a.packets_lost);
    end
`endif

  // Every output agrees. The read address matters only with the read enable,
  // because a macro read port ignores its address while the enable is low.
  always_comb begin
    same_lookup_nonempty: assert (nonempty_b == nonempty_a);
    same_lookup_head: assert (head_b == head_a);
    same_lookup_cells: assert (cells_b == cells_a);
    same_read_enable: assert (ren_b == ren_a);
    if (ren_a)
      same_read_address: assert (raddr_b == raddr_a);
    same_write_enable: assert (wen_b == wen_a);
    same_write_address: assert (waddr_b == waddr_a);
    same_write_data: assert (wdata_b == wdata_a);
    same_write_mask: assert (wmask_b == wmask_a);
    same_inject_used: assert (used_b == used_a);
    same_queue_status: assert (qstat_b == qstat_a);
    same_queue_packets: assert (packets_b == packets_a);
    same_empty_request: assert (empty_b == empty_a);
    same_link_corrected: assert (fixed_b == fixed_a);
    same_link_uncorrectable: assert (bad_b == bad_a);
    same_packets_lost: assert (lost_b == lost_a);
  end

endmodule
