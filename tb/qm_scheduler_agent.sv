// Egress scheduler
module qm_scheduler_agent #(
  parameter int QUEUES_PER_SLICE = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [7:0]  sched_req_valid,
  input  logic [7:0]  sched_req_ready,
  output logic [23:0] sched_req_port,
  output logic [23:0] sched_req_class,
  input  logic [8*QUEUES_PER_SLICE-1:0] qstat_nonempty,
  input  logic [63:0] qstat_port_ready
);

  import qm_pkg::*;
  import qm_model_pkg::*;
  import qm_bench_pkg::*;

  localparam int CLASSES = QUEUES_PER_SLICE / 8;

  // settings
  bit [7:0] enabled = '0;
  bit [7:0] port_mask[SLICES];
  int lag = 4;
  int request_percent = 100;
  bit random_pick = 0;

  // state
  longint now;
  longint last_request[SLICES][QUEUES_PER_SLICE];
  int next_port[SLICES];
  qm_scheduler_request directed[SLICES][$];
  bit directed_now[SLICES];
  bit breaking_now[SLICES];
  longint accepted[SLICES];
  longint accepted_cycle[SLICES];
  longint port_rule_breaks;

  initial begin
    sched_req_valid = '0;
    sched_req_port = '0;
    sched_req_class = '0;
    port_rule_breaks = 0;
    now = 0;
    foreach (next_port[s]) begin
      next_port[s] = 0;
      port_mask[s] = '1;
      directed_now[s] = 0;
      breaking_now[s] = 0;
      accepted[s] = 0;
      accepted_cycle[s] = -1;
      for (int q = 0; q < QUEUES_PER_SLICE; q++)
        last_request[s][q] = -1000;
    end
  end

  function automatic void flush();
    foreach (directed[s])
      directed[s].delete();
    foreach (last_request[s, q])
      last_request[s][q] = -1000;
  endfunction

  // Take accepted requests, stamped with the cycle after the transfer
  always @(posedge core_clk) begin
    now++;
    if (core_rst_n) begin
      for (int s = 0; s < SLICES; s++)
        if (sched_req_valid[s] && sched_req_ready[s]) begin
          int port;
          int traffic_class;
          port = int'(sched_req_port[s*3 +: 3]);
          traffic_class = int'(sched_req_class[s*3 +: 3]);
          accepted[s]++;
          accepted_cycle[s] = board.cycle;
          last_request[s][port * CLASSES + traffic_class] = now;
          if (directed_now[s])
            void'(directed[s].pop_front());
          else
            board.requested(s, port, traffic_class);
        end
    end else
      flush();
  end

  // Choose each slice's request from this cycle's status, as the scheduler's own loop does
  always @(negedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      bit found;
      found = 0;
      directed_now[s] = 0;
      breaking_now[s] = 0;
      if (core_rst_n && enabled[s] && $urandom_range(99) < request_percent) begin

        // Send a directed request first
        if (directed[s].size() > 0) begin
          if (directed[s][0].ignore_port_ready || qstat_port_ready[s*8 + directed[s][0].port]) begin
            found = 1;
            directed_now[s] = 1;
            breaking_now[s] = directed[s][0].ignore_port_ready;
            sched_req_port[s*3 +: 3] <= 3'(directed[s][0].port);
            sched_req_class[s*3 +: 3] <= 3'(directed[s][0].traffic_class);
          end
        end else if (random_pick) begin

          // Pick any queue known to hold a packet on a ready port, each with the same chance
          int choices[$];
          choices.delete();
          for (int q = 0; q < QUEUES_PER_SLICE; q++)
            if (port_mask[s][q / CLASSES] && qstat_port_ready[s*8 + q / CLASSES]
                && qstat_nonempty[s*QUEUES_PER_SLICE + q] && now - last_request[s][q] >= lag)
              choices.push_back(q);
          if (choices.size() > 0) begin
            int queue_index;
            queue_index = choices[$urandom_range(choices.size() - 1)];
            found = 1;
            sched_req_port[s*3 +: 3] <= 3'(queue_index / CLASSES);
            sched_req_class[s*3 +: 3] <= 3'(queue_index % CLASSES);
          end
        end else begin

          // Pick the next ready port with a queue known to hold a packet
          for (int k = 0; k < PORTS_PER_SLICE && !found; k++) begin
            int port;
            port = (next_port[s] + k) % PORTS_PER_SLICE;
            if (port_mask[s][port] && qstat_port_ready[s*8 + port])
              for (int c = 0; c < CLASSES && !found; c++) begin
                int queue_index;
                queue_index = port * CLASSES + c;
                if (qstat_nonempty[s*QUEUES_PER_SLICE + queue_index] && now - last_request[s][queue_index] >= lag) begin
                  found = 1;
                  next_port[s] = (port + 1) % PORTS_PER_SLICE;
                  sched_req_port[s*3 +: 3] <= 3'(port);
                  sched_req_class[s*3 +: 3] <= 3'(c);
                end
              end
          end
        end
      end
      sched_req_valid[s] <= found;
    end
  end

  // Hold the rule that a request goes only to a ready port, except where a directed case breaks it on purpose
  always @(posedge core_clk)
    for (int s = 0; s < SLICES; s++)
      if (sched_req_valid[s] && !breaking_now[s] && !qstat_port_ready[s*8 + int'(sched_req_port[s*3 +: 3])])
        port_rule_breaks++;

endmodule
