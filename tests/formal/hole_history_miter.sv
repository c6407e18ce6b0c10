// Hole history, RTL against mutant
`ifndef RESET_CYCLES
`define RESET_CYCLES 16
`endif

module miter
  import qm_pkg::*;
(
  input logic                                  clk,
  input logic                                  rst_n,
  input logic                                  in_service,
  input logic                                  port_enable,
  input logic                                  lane_open,
  input logic                                  lane_open_next,
  input logic [PORTS_PER_SLICE-1:0]            busy,
  input logic [PORTS_PER_SLICE-1:0]            first_pending,
  input logic [PORTS_PER_SLICE-1:0][2:0]       wait_cycles,
  input logic [PORTS_PER_SLICE-1:0]            current_last,
  input logic [PORTS_PER_SLICE-1:0]            places_waiting,
  input logic [PORTS_PER_SLICE-1:0]            ending_soon,
  input logic [PORTS_PER_SLICE-1:0][2:0]       held,
  input logic                                  lookup_valid,
  input logic                                  lookup_stall,
  input logic [PORT_W-1:0]                     lookup_port,
  input logic                                  lookup_nonempty,
  input logic [CELLS_PER_PACKET_W-1:0]         lookup_cells,
  input logic                                  next_valid,
  input logic [PORT_W-1:0]                     next_port,
  input logic [PORTS_PER_SLICE-1:0][2:0]       waiting,
  input logic                                  link_bad,
  input logic [PORTS_PER_SLICE-1:0]            sendable
);

  logic [PORTS_PER_SLICE-1:0] grant_a, grant_b, ready_a, ready_b;
  logic valid_a, valid_b, fresh_a, fresh_b, stall_a, stall_b, hole_a, hole_b;

  qm_walk_arbiter u_a (.clk, .rst_n, .in_service, .port_enable, .lane_open, .lane_open_next, .busy, .first_pending,
    .wait_cycles, .current_last, .places_waiting, .ending_soon, .held, .lookup_valid, .lookup_stall, .lookup_port,
    .lookup_nonempty, .lookup_cells, .next_valid, .next_port, .waiting, .link_bad, .sendable,
    .grant(grant_a), .grant_valid(valid_a), .grant_fresh(fresh_a), .stall_next(stall_a), .hole(hole_a), .qstat_port_ready(ready_a));
  qm_walk_arbiter_mutant u_b (.clk, .rst_n, .in_service, .port_enable, .lane_open, .lane_open_next, .busy, .first_pending,
    .wait_cycles, .current_last, .places_waiting, .ending_soon, .held, .lookup_valid, .lookup_stall, .lookup_port,
    .lookup_nonempty, .lookup_cells, .next_valid, .next_port, .waiting, .link_bad, .sendable,
    .grant(grant_b), .grant_valid(valid_b), .grant_fresh(fresh_b), .stall_next(stall_b), .hole(hole_b), .qstat_port_ready(ready_b));

  // slice environment
  logic [4:0] reset_run_q = 0;
  logic       past_service_q = 0;
  logic       past_active_q = 0;
  logic       started_q = 0;
  always_ff @(posedge clk) begin
    reset_run_q <= rst_n ? 5'd0 : (reset_run_q == 5'd31 ? 5'd31 : reset_run_q + 5'd1);
    past_service_q <= in_service;
    past_active_q <= rst_n && in_service;
    started_q <= 1'b1;
  end

  always_comb begin
    // in service only out of reset, and only from reset on
    assume (!in_service || rst_n);
    if (!started_q)
      assume (!in_service);
    if (in_service && !past_service_q)
      assume (reset_run_q >= `RESET_CYCLES);
    // engines and the lookup register are cleared while the slice is out of service
    if (!past_active_q) begin
      assume (busy == '0);
      assume (first_pending == '0);
      assume (ending_soon == '0);
      assume (lookup_valid == 1'b0);
    end
    // strengthening for induction
    if (!rst_n && reset_run_q >= 5'd6)
      assert (u_b.hole_history_q == '0);
    if (!rst_n && reset_run_q >= 5'd1) begin
      assert (u_a.hole_history_q == '0);
      assert (u_a.grant_valid_q == u_b.grant_valid_q);
      assert (u_a.grant_fresh_q == u_b.grant_fresh_q);
      assert (u_a.port_ready_q == u_b.port_ready_q);
      assert (u_a.port_ready_top_q == u_b.port_ready_top_q);
      assert (u_a.open_run_q == u_b.open_run_q);
    end
    if (!rst_n && reset_run_q >= 5'd2)
      assert (u_a.grant_q == u_b.grant_q);
    if (in_service) begin
      assert (u_a.hole_history_q == u_b.hole_history_q);
      assert (u_a.grant_q == u_b.grant_q);
      assert (u_a.grant_valid_q == u_b.grant_valid_q);
      assert (u_a.grant_fresh_q == u_b.grant_fresh_q);
      assert (u_a.port_ready_q == u_b.port_ready_q);
      assert (u_a.port_ready_top_q == u_b.port_ready_top_q);
      assert (u_a.open_run_q == u_b.open_run_q);
    end
    if (in_service) begin
      assert (hole_a == hole_b);
      assert (grant_a == grant_b);
      assert (valid_a == valid_b);
      assert (fresh_a == fresh_b);
      assert (stall_a == stall_b);
      assert (ready_a == ready_b);
    end
  end

endmodule
