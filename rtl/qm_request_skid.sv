// Scheduler request skid and lookup stage
module qm_request_skid
  import qm_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = 32,
  parameter int QUEUE_W = $clog2(QUEUES_PER_SLICE)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic                        in_service,
  input  logic                        port_enable,

  input  logic                        sched_req_valid,
  output logic                        sched_req_ready,
  input  logic [PORT_W-1:0]           sched_req_port,
  input  logic [CLASS_W-1:0]          sched_req_class,

  input  logic                        hole,
  input  logic                        stall_next,

  output logic                        next_valid,
  output logic [PORT_W-1:0]           next_port,

  output logic                        lookup_valid,
  output logic                        lookup_stall,
  output logic [PORT_W-1:0]           lookup_port,
  output logic [CLASS_W-1:0]          lookup_class,
  output logic [QUEUES_PER_SLICE-1:0] lookup_queue,

  output logic [PORTS_PER_SLICE-1:0][2:0] waiting
);

  localparam int CLASSES = QUEUES_PER_SLICE / PORTS_PER_SLICE;

  logic                  ready_q;
  logic                  ready_top_q;
  logic                  ready_d;
  logic                  pin_valid_q;
  logic                  accept_q;
  logic                  arrival_valid;
  logic [PORT_W-1:0]     arrival_port_q;
  logic [CLASS_W-1:0]    arrival_class_q;
  logic [2:0]            entry_valid_q;
  logic [PORT_W-1:0]     entry_port_q [3];
  logic [CLASS_W-1:0]    entry_class_q [3];
  logic                  push;
  logic                  pop;
  logic [2:0]            used_after_pop;
  logic [2:0]            free_slot;
  logic [2:0]            occupancy;
  logic [2:0]            pops_counted;
  logic [3:0]            worst_case;
  logic                  lookup_valid_q;
  logic                  stall_q;
  logic [PORT_W-1:0]     lookup_port_q;
  logic [CLASS_W-1:0]    lookup_class_q;
  logic [QUEUES_PER_SLICE-1:0] lookup_queue_q;
  logic                  lookup_clk;
  logic [QUEUE_W:0]      head_queue;
  logic                  head_queue_ok;

  // The request crosses the spine unregistered, so it lands in plain
  // registers at the pins, with no gate ahead of them. Take it only when the
  // top's copy of ready (one cycle behind ours) was high, which is the value
  // the scheduler saw. That qualifier is registered beside the request and
  // applied after both registers.
  always_ff @(posedge clk) begin
    pin_valid_q <= sched_req_valid;
    arrival_port_q <= sched_req_port;
    arrival_class_q <= sched_req_class;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      accept_q <= 1'b0;
    else
      accept_q <= ready_top_q && port_enable;
  end

  assign arrival_valid = pin_valid_q && accept_q;

  assign push = arrival_valid;
  assign pop = entry_valid_q[0] && !stall_q;
  assign used_after_pop = pop ? (entry_valid_q >> 1) : entry_valid_q;
  assign free_slot = ~used_after_pop & {used_after_pop[1:0], 1'b1};

  // keep the skid entries
  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      entry_valid_q <= '0;
    else if (push)
      entry_valid_q <= {used_after_pop[1:0], 1'b1};
    else
      entry_valid_q <= used_after_pop;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push && free_slot[i]) begin
        entry_port_q[i] <= arrival_port_q;
        entry_class_q[i] <= arrival_class_q;
      end else if (pop && (i < 2)) begin
        entry_port_q[i] <= entry_port_q[(i + 1) % 3];
        entry_class_q[i] <= entry_class_q[(i + 1) % 3];
      end
    end
  end

  // The lookup register holds its request only in a cycle marked as a stall
  // one cycle ahead, so that the ready below can count on every other pop.
  assign head_queue = (QUEUE_W + 1)'(entry_port_q[0]) * (QUEUE_W + 1)'(CLASSES) + (QUEUE_W + 1)'(entry_class_q[0]);
  assign head_queue_ok = (entry_class_q[0] < CLASS_W'(CLASSES));

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service) begin
      lookup_valid_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      if (!stall_q)
        lookup_valid_q <= entry_valid_q[0];
      stall_q <= stall_next;
    end
  end

  // lookup register
  qm_clock_gate u_lookup_gate (.clk (clk), .enable (pop), .test_enable (scan_en), .gated_clk (lookup_clk));

  always_ff @(posedge lookup_clk) begin
    lookup_port_q <= entry_port_q[0];
    lookup_class_q <= entry_class_q[0];
    for (int q = 0; q < QUEUES_PER_SLICE; q++)
      lookup_queue_q[q] <= head_queue_ok && (head_queue == (QUEUE_W + 1)'(q));
  end

  assign lookup_valid = lookup_valid_q;
  assign lookup_stall = stall_q;
  assign lookup_port = lookup_port_q;
  assign lookup_class = lookup_class_q;
  assign lookup_queue = lookup_queue_q;

  // request in the lookup register next cycle
  assign next_valid = stall_q ? lookup_valid_q : entry_valid_q[0];
  assign next_port = stall_q ? lookup_port_q : entry_port_q[0];

  // count requests held per port
  always_comb begin
    for (int p = 0; p < PORTS_PER_SLICE; p++) begin
      waiting[p] = 3'(lookup_valid_q && (lookup_port_q == PORT_W'(p)))
                 + 3'(entry_valid_q[0] && (entry_port_q[0] == PORT_W'(p)))
                 + 3'(entry_valid_q[1] && (entry_port_q[1] == PORT_W'(p)))
                 + 3'(entry_valid_q[2] && (entry_port_q[2] == PORT_W'(p)))
                 + 3'(arrival_valid && (arrival_port_q == PORT_W'(p)));
    end
  end

  // Size ready for the request at the pins and those that may still arrive
  // under the two ready values already sent, with the lookup stalled from the
  // cycle after next.
  assign occupancy = 3'(entry_valid_q[0]) + 3'(entry_valid_q[1]) + 3'(entry_valid_q[2]);
  assign pops_counted = 3'(pop) + 3'(!stall_next);
  assign worst_case = 4'(occupancy) + 4'(arrival_valid) + 4'(ready_top_q) + 4'(ready_q);
  assign ready_d = in_service && !hole && (worst_case <= 4'(pops_counted) + 4'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_top_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      ready_top_q <= ready_q;
    end
  end

  assign sched_req_ready = ready_q && port_enable;

  // skid never overflows
  always_ff @(posedge clk) begin
    if (rst_n && in_service)
      skid_overflow: assert (!(push && used_after_pop[2]));
  end

endmodule
