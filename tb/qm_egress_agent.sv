// Egress and release lanes
module qm_egress_agent (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  deq_valid,
  output logic [7:0]  deq_ready,
  input  logic [23:0] deq_port,
  input  logic [23:0] deq_class,
  input  logic [79:0] deq_cell,
  input  logic [7:0]  deq_start,
  input  logic [7:0]  deq_end,
  input  logic [7:0]  deq_error,
  output logic [7:0]  rel_valid,
  input  logic [7:0]  rel_ready,
  output logic [79:0] rel_head,
  output logic [79:0] rel_tail,
  output logic [23:0] rel_port,
  output logic [55:0] rel_cells
);

  import qm_pkg::*;
  import qm_model_pkg::*;
  import qm_bench_pkg::*;

  // settings
  int ready_percent = 100;
  bit [7:0] ready_hold = '0;
  bit hold_releases = 0;
  int release_delay_min = 4;
  int release_delay_max = 16;
  int release_gap_percent = 0;

  // packets waiting for release
  qm_packet pending[SLICES][$];
  longint due[SLICES][$];
  qm_packet releasing[SLICES];

  // held output check
  bit check_hold = 1;
  logic [7:0] stalled;
  logic [19:0] stalled_fields[SLICES];

  // counts
  longint released_packets[SLICES];
  longint finished_packets[SLICES];
  longint release_stalls[SLICES];
  longint release_offers[SLICES];

  initial begin
    stalled = '0;
    deq_ready = '0;
    rel_valid = '0;
    rel_head = '0;
    rel_tail = '0;
    rel_port = '0;
    rel_cells = '0;
    foreach (releasing[s]) begin
      releasing[s] = null;
      released_packets[s] = 0;
      finished_packets[s] = 0;
      release_stalls[s] = 0;
      release_offers[s] = 0;
    end
  end

  // Forget every packet held, as after a core reset
  function automatic void flush();
    foreach (pending[s]) begin
      pending[s].delete();
      due[s].delete();
      releasing[s] = null;
    end
  endfunction

  function automatic bit idle();
    foreach (pending[s])
      if (pending[s].size() > 0 || releasing[s] != null)
        return 0;
    return 1;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush();
      stalled = '0;
      deq_ready <= '0;
      rel_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        int port;
        logic [19:0] fields;
        port = int'(deq_port[s*3 +: 3]);

        // Keep the error flag low without a cell
        if (!deq_valid[s] && deq_error[s] !== 1'b0)
          board.fail($sformatf("slice %0d drove deq_error without deq_valid", s));

        // Hold a stalled cell steady until it is taken
        fields = {deq_port[s*3 +: 3], deq_class[s*3 +: 3], deq_cell[s*CELL_W +: CELL_W], deq_start[s], deq_end[s],
                  deq_error[s], 1'b0};
        if (check_hold && stalled[s] && (!deq_valid[s] || fields != stalled_fields[s]))
          board.fail($sformatf("slice %0d changed a stalled deq_ cell", s));
        stalled[s] = deq_valid[s] && !deq_ready[s];
        stalled_fields[s] = fields;

        // Note the first cell for latency, whatever ready, and only while the lane was never stalled
        if (deq_valid[s] && deq_start[s])
          board.first_cell_seen(s, port);
        if (!deq_ready[s])
          board.lane_stalled(s);
        else
          board.lane_ready(s);

        // Check each cell taken
        if (deq_valid[s] && deq_ready[s]) begin
          qm_packet done;
          done = board.dequeued(s, port, int'(deq_class[s*3 +: 3]), int'(deq_cell[s*CELL_W +: CELL_W]),
                                deq_start[s], deq_end[s], deq_error[s]);
          if (done != null) begin
            finished_packets[s]++;
            pending[s].push_back(done);
            due[s].push_back(board.cycle + longint'($urandom_range(release_delay_max, release_delay_min)));
          end
        end

        // Close an accepted release
        if (rel_valid[s] && rel_ready[s]) begin
          assert (releasing[s] != null)
            else $error("slice %0d release lane accepted with no packet", s);
          if (releasing[s] != null)
            board.released(releasing[s]);
          releasing[s] = null;
          released_packets[s]++;
        end
        if (rel_valid[s] && !rel_ready[s])
          release_stalls[s]++;
        if (rel_valid[s])
          release_offers[s]++;

        // Offer the next release that is due
        if (!(rel_valid[s] && !rel_ready[s])) begin
          bit offer;
          offer = 0;
          if (!hold_releases && pending[s].size() > 0 && due[s][0] <= board.cycle
              && $urandom_range(99) >= release_gap_percent) begin
            qm_packet packet;
            packet = pending[s].pop_front();
            void'(due[s].pop_front());
            assert (board.slices[s].pool.state[packet.cells[0]] == CELL_EGRESS)
              else $error("slice %0d release of cell %0d, which egress does not hold", s, packet.cells[0]);
            releasing[s] = packet;
            offer = 1;
            rel_head[s*CELL_W +: CELL_W] <= CELL_W'(packet.cells[0]);
            rel_tail[s*CELL_W +: CELL_W] <= CELL_W'(packet.cells[packet.delivered - 1]);
            rel_port[s*3 +: 3] <= 3'(packet.port);
            rel_cells[s*7 +: 7] <= 7'(packet.delivered);
          end
          rel_valid[s] <= offer;
        end

        deq_ready[s] <= !ready_hold[s] && $urandom_range(99) < ready_percent;
      end
    end
  end

endmodule
