// Walk arbiter and request pacing
module qm_walk_arbiter
  import qm_pkg::*;
#(
  parameter int REQUEST_PLACES = 5,
  parameter int HELD_W = $clog2(REQUEST_PLACES + 2)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  in_service,
  input  logic                                  port_enable,

  input  logic                                  lane_open,
  input  logic                                  lane_open_next,
  input  logic                                  link_bad,

  input  logic [PORTS_PER_SLICE-1:0]            busy,
  input  logic [PORTS_PER_SLICE-1:0]            sendable,
  input  logic [PORTS_PER_SLICE-1:0]            first_pending,
  input  logic [PORTS_PER_SLICE-1:0][2:0]       wait_cycles,
  input  logic [PORTS_PER_SLICE-1:0]            current_last,
  input  logic [PORTS_PER_SLICE-1:0]            places_waiting,
  input  logic [PORTS_PER_SLICE-1:0]            ending_soon,
  input  logic [PORTS_PER_SLICE-1:0][HELD_W-1:0] held,

  input  logic                                  lookup_valid,
  input  logic                                  lookup_stall,
  input  logic [PORT_W-1:0]                     lookup_port,
  input  logic                                  lookup_nonempty,
  input  logic [CELLS_PER_PACKET_W-1:0]         lookup_cells,
  input  logic                                  next_valid,
  input  logic [PORT_W-1:0]                     next_port,
  input  logic [PORTS_PER_SLICE-1:0][2:0]       waiting,

  output logic [PORTS_PER_SLICE-1:0]            grant,
  output logic                                  grant_valid,
  output logic                                  grant_fresh,
  output logic                                  stall_next,
  output logic                                  hole,
  output logic [PORTS_PER_SLICE-1:0]            qstat_port_ready
);


  logic [PORTS_PER_SLICE-1:0] grant_q;
  logic             grant_valid_q;
  logic             grant_fresh_q;
  logic [3:0]       hole_history_q;
  logic [PORTS_PER_SLICE-1:0] port_ready_q;
  logic [PORTS_PER_SLICE-1:0] port_ready_top_q;
  logic [PORTS_PER_SLICE-1:0] port_ready_d;

  logic [PORTS_PER_SLICE-1:0] served;
  logic [PORTS_PER_SLICE-1:0] finishing;
  logic [PORTS_PER_SLICE-1:0] dead;
  logic [PORTS_PER_SLICE-1:0] ending;
  logic [PORTS_PER_SLICE-1:0] fresh_now;
  logic [PORTS_PER_SLICE-1:0] pop_to;
  logic [PORTS_PER_SLICE-1:0] loaded;
  logic [PORTS_PER_SLICE-1:0] continuing;
  logic [PORTS_PER_SLICE-1:0] busy_next;
  logic [PORTS_PER_SLICE-1:0] urgent;
  logic [PORTS_PER_SLICE-1:0] in_progress;
  logic [PORTS_PER_SLICE-1:0] pending_next;
  logic [PORTS_PER_SLICE-1:0] pending_pick;
  logic [PORTS_PER_SLICE-1:0] full_next;
  logic [3:0]       open_run_q;
  logic [PORTS_PER_SLICE-1:0] oldest;
  logic [PORTS_PER_SLICE-1:0][2:0] age;
  logic [7:0]       ages_present;
  logic [2:0]       top_age;
  logic             fresh_candidate;
  logic [PORTS_PER_SLICE-1:0] fresh_grant;
  logic [PORTS_PER_SLICE-1:0] grant_d;
  logic             grant_valid_d;
  logic             grant_fresh_d;
  logic             lookup_pops;
  logic             hole_needed;
  logic             fresh_possible;

  // what the current grant does
  assign served = grant_valid_q ? (grant_q & {PORTS_PER_SLICE{lane_open}}) : '0;
  assign finishing = served & busy & current_last;

  // An engine that is dead after a bad link ends its packet now, as a
  // finishing one does.
  assign dead = busy & ~sendable;
  assign ending = finishing | dead;

  assign lookup_pops = lookup_valid && !lookup_stall;
  assign fresh_now = (grant_fresh_q && lookup_pops) ? served : '0;

  // A popped packet goes to its engine. At an idle engine that was not
  // granted the fresh cell, it waits there as a pending first packet.
  always_comb begin
    for (int p = 0; p < PORTS_PER_SLICE; p++) begin
      pop_to[p] = lookup_pops && !grant_fresh_q && (lookup_port == PORT_W'(p));
      loaded[p] = (pop_to[p] && lookup_nonempty)
               || (fresh_now[p] && lookup_nonempty && (lookup_cells != CELLS_PER_PACKET_W'(1)));
    end
  end

  assign in_progress = busy & ~first_pending;
  assign pending_next = (first_pending & ~served) | (pop_to & ~busy);

  // Engines with a cell to send next cycle. A fresh or popped packet counts
  // before its queue is known to be nonempty, which at worst wastes a grant
  // that no other engine wanted.
  assign continuing = (in_progress & ~ending) | (ending & places_waiting) | fresh_now | (pop_to & busy);
  assign busy_next = (busy & ~ending) | (ending & places_waiting) | loaded;

  // An engine at its bound goes first. Wait counts of busy engines differ,
  // because each was reset by a grant in a different cycle, so at most one
  // engine is urgent.
  always_comb begin
    for (int p = 0; p < PORTS_PER_SLICE; p++) begin
      urgent[p] = in_progress[p] && !served[p]
               && (lane_open ? (wait_cycles[p] == 3'd6) : (wait_cycles[p] == 3'd7));
      age[p] = served[p] ? 3'd0 : wait_cycles[p];
    end
  end

  // find the longest-waiting continuing engine
  always_comb begin
    ages_present = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      if (continuing[p])
        ages_present[age[p]] = 1'b1;
    top_age = '0;
    for (int a = 0; a < 8; a++)
      if (ages_present[a])
        top_age = 3'(a);
    oldest = '0;
    for (int p = PORTS_PER_SLICE - 1; p >= 0; p--)
      if (continuing[p] && (age[p] == top_age))
        oldest = PORTS_PER_SLICE'(1) << p;
  end

  // pick one pending first packet
  always_comb begin
    pending_pick = '0;
    for (int p = PORTS_PER_SLICE - 1; p >= 0; p--)
      if (pending_next[p])
        pending_pick = PORTS_PER_SLICE'(1) << p;
  end

  // The lookup holds its request only when the places of its port may be
  // full, which the scheduler rule never allows.
  always_comb begin
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      full_next[p] = (4'(held[p]) + 4'(pop_to[p]) >= 4'(REQUEST_PLACES + 1) + 4'(finishing[p]));
  end

  assign stall_next = next_valid && full_next[next_port];

  // classify the next lookup
  assign fresh_candidate = next_valid && !busy_next[next_port] && !stall_next;
  assign fresh_grant = PORTS_PER_SLICE'(1) << next_port;

  always_comb begin
    if (|urgent) begin
      grant_d = urgent;
      grant_fresh_d = 1'b0;
    end else if (|pending_next) begin
      grant_d = pending_pick;
      grant_fresh_d = 1'b0;
    end else if (fresh_candidate && lane_open_next) begin
      grant_d = fresh_grant;
      grant_fresh_d = 1'b1;
    end else begin
      grant_d = oldest;
      grant_fresh_d = 1'b0;
    end
    grant_valid_d = |grant_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service) begin
      grant_valid_q <= 1'b0;
      grant_fresh_q <= 1'b0;
    end else begin
      grant_valid_q <= grant_valid_d;
      grant_fresh_q <= grant_fresh_d;
    end
  end

  always_ff @(posedge clk) begin
    grant_q <= grant_d;
  end

  assign grant = grant_q;
  assign grant_valid = grant_valid_q;
  assign grant_fresh = grant_fresh_q;

  // Plan holes in the request stream early enough for every packet in
  // progress. A hole chosen now frees the grant five cycles later, because a
  // request lands in a register at the pins; one chosen in each of the four
  // cycles before is still on its way. While no port can be idle five cycles
  // from now, that slot is free anyway and ready stays up. A first packet
  // that waits takes the next slot that no engine at its bound claims, so it
  // is due at once.
  always_comb begin
    logic [3:0] holes_on_way;
    logic [3:0] due [4];
    holes_on_way = 4'(hole_history_q[0]) + 4'(hole_history_q[1]) + 4'(hole_history_q[2]) + 4'(hole_history_q[3]);
    for (int j = 0; j < 4; j++)
      due[j] = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++) begin
      for (int j = 0; j < 3; j++)
        due[j] += 4'((in_progress[p] && !served[p] && (wait_cycles[p] >= 3'(2 - j))) || pending_next[p]);
      due[3] += 4'(in_progress[p] || fresh_now[p] || pending_next[p]);
    end
    hole_needed = 1'b0;
    for (int j = 0; j < 4; j++)
      if (due[j] > holes_on_way + 4'(j))
        hole_needed = 1'b1;
  end

  // A pending first packet also takes a hole, so that a backlog left by a
  // full lane drains ahead of new first cells. A bad link read now leaves its
  // port idle two cycles later without warning, so the planning counts this
  // cycle as one in which a first cell is possible. That puts the link
  // decoder's flag on the path to the ready register, a few gates beyond its
  // path to the send register.
  assign fresh_possible = (|(~busy | ending_soon)) || link_bad;
  assign hole = (hole_needed && fresh_possible) || (|first_pending);

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      hole_history_q <= '0;
    else
      hole_history_q <= {hole_history_q[2:0], hole_needed || !fresh_possible};
  end

  // A port is ready while its engine can hold every request that may still
  // arrive, which counts the pin register, the skid, the lookup and one
  // request under each of the two ready bits already on their way.
  always_comb begin
    for (int p = 0; p < PORTS_PER_SLICE; p++) begin
      logic [4:0] demand;
      logic [4:0] supply;
      demand = 5'(held[p]) + 5'(waiting[p]) + 5'(port_ready_q[p]) + 5'(port_ready_top_q[p]) + 5'd1;
      supply = 5'(REQUEST_PLACES + 1) + 5'(finishing[p]);
      port_ready_d[p] = in_service && (demand <= supply);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready_q <= '0;
      port_ready_top_q <= '0;
    end else begin
      port_ready_q <= port_ready_d;
      port_ready_top_q <= port_ready_q;
    end
  end

  assign qstat_port_ready = port_ready_q & {PORTS_PER_SLICE{port_enable}};

  // count cycles with the lane open
  always_ff @(posedge clk) begin
    if (!rst_n || !in_service || !lane_open)
      open_run_q <= '0;
    else if (open_run_q != 4'd15)
      open_run_q <= open_run_q + 4'd1;
  end

  // Once the lane has stayed open for 12 cycles, a request for an idle port
  // has its first cell granted as it pops, which is the idle latency bound.
  // A request that pops in the three cycles after its engine was dead was
  // accepted while the failed packet was still in progress, which the bound
  // does not cover.
  always_ff @(posedge clk) begin
    if (rst_n && in_service)
      first_cell_bound: assert (!((|(pop_to & ~busy & ~($past(dead) | $past(dead, 2) | $past(dead, 3)))) && lane_open && (open_run_q >= 4'd12)));
  end

endmodule
