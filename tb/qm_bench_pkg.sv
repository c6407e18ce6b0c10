// Ashland-QM bench scoreboard
package qm_bench_pkg;

  import qm_pkg::*;
  import qm_model_pkg::*;

  // admission thresholds after reset
  localparam int PORT_THRESHOLD_RESET = 512;
  localparam int SLICE_THRESHOLD_RESET = 896;
  localparam int BLOCK_THRESHOLD_RESET = 7168;

  // A request the scheduler sends whatever the queue status, and with ignore_port_ready whatever the port status
  typedef struct {
    int port;
    int traffic_class;
    bit ignore_port_ready;
  } qm_scheduler_request;

  // One packet for a source to send
  class qm_plan;
    int global_port;
    int traffic_class;
    int length;
    int gap;
    bit expect_drop;
    bit may_drop;
    int cells[$];

    function new(int global_port, int traffic_class, int length, int gap = 0);
      this.global_port = global_port;
      this.traffic_class = traffic_class;
      this.length = length;
      this.gap = gap;
      this.expect_drop = 0;
      this.may_drop = 0;
    endfunction
  endclass

  // Packet order and pointer checks over the whole block
  class qm_scoreboard;
    qm_slice_model slices[SLICES];
    qm_admission_model admission;
    qm_packet packets[int];
    int next_packet_id;
    longint cycle;
    int errors;
    string first_error;

    // run settings
    bit drops_allowed;
    bit errors_expected;
    bit log_starts;

    // queue of each packet started on a lane, while log_starts is set
    int started_queues[SLICES][$];

    // figures
    longint enqueued_cells[SLICES];
    longint dequeued_cells[SLICES];
    longint dequeued_packets;
    longint enqueued_packets;
    longint dropped_packets;
    longint dropped_cells;
    int slice_dropped_packets[SLICES];
    int slice_dropped_cells[SLICES];
    int fresh_pointer[SLICES];
    longint lost_cells;
    longint error_cells;
    int max_latency;
    int latency_samples;
    int max_wait;

    function new();
      foreach (slices[s])
        slices[s] = new();
      admission = new();
      admission.set_defaults(PORT_THRESHOLD_RESET, SLICE_THRESHOLD_RESET, BLOCK_THRESHOLD_RESET);
      admission.reset();
      next_packet_id = 0;
      cycle = 0;
      errors = 0;
      first_error = "";
      drops_allowed = 0;
      errors_expected = 0;
      log_starts = 0;
      max_latency = 0;
      latency_samples = 0;
      max_wait = 0;
      foreach (enqueued_cells[s]) begin
        enqueued_cells[s] = 0;
        dequeued_cells[s] = 0;
        slice_dropped_packets[s] = 0;
        slice_dropped_cells[s] = 0;
        fresh_pointer[s] = 0;
      end
      dequeued_packets = 0;
      enqueued_packets = 0;
      dropped_packets = 0;
      dropped_cells = 0;
      lost_cells = 0;
      error_cells = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors <= 20)
        $display("[%0d] ERROR %s", cycle, message);
    endfunction

    function qm_packet create_packet(int source, int global_port, int traffic_class, int length, bit may_drop);
      qm_packet packet;
      packet = new(next_packet_id, source, global_port / PORTS_PER_SLICE, global_port % PORTS_PER_SLICE, traffic_class, length);
      packet.may_drop = may_drop;
      packets[next_packet_id] = packet;
      next_packet_id++;
      return packet;
    endfunction

    // Revoke every pointer and packet at core reset
    function void core_reset();
      foreach (slices[s])
        slices[s].reset();
      foreach (packets[id])
        if (packets[id].state != PACKET_LEFT && packets[id].state != PACKET_DROPPED)
          packets[id].state = PACKET_DROPPED;
      packets.delete();
      admission.set_defaults(PORT_THRESHOLD_RESET, SLICE_THRESHOLD_RESET, BLOCK_THRESHOLD_RESET);
      admission.reset();
      foreach (fresh_pointer[s]) begin
        fresh_pointer[s] = 0;
        slice_dropped_packets[s] = 0;
        slice_dropped_cells[s] = 0;
      end
    endfunction

    // allocation lane
    function void allocated(int slice, int pointer);
      qm_cell_pool pool;
      pool = slices[slice].pool;

      // Expect cells 0 to 1,023 in order after a core reset
      if (fresh_pointer[slice] < CELLS) begin
        if (pointer != fresh_pointer[slice])
          fail($sformatf("slice %0d issued cell %0d where cell %0d of the fresh pool was due", slice, pointer, fresh_pointer[slice]));
        fresh_pointer[slice]++;
      end
      if (pool.state[pointer] == CELL_QUEUED && packets.exists(pool.owner[pointer])) begin
        qm_packet packet;
        packet = packets[pool.owner[pointer]];
        if (!packet.may_drop) begin
          fail($sformatf("slice %0d issued cell %0d while it belongs to %s", slice, pointer, packet.describe()));
          return;
        end
        mark_dropped(packet);
      end
      if (!pool.issue(pointer))
        fail($sformatf("slice %0d issued cell %0d twice while held (state %s)", slice, pointer, pool.state[pointer].name()));
    endfunction

    function bit pointer_live(int slice, int pointer);
      return slices[slice].pool.state[pointer] == CELL_WRITER;
    endfunction

    // Treat a packet as dropped by admission: its cells are free again
    function void mark_dropped(qm_packet packet);
      qm_queue_model target_queue;
      if (packet.state == PACKET_DROPPED)
        return;
      target_queue = slices[packet.slice].queues[packet.queue_index()];
      for (int i = 0; i < target_queue.waiting[packet.source].size(); i++)
        if (target_queue.waiting[packet.source][i] == packet) begin
          target_queue.waiting[packet.source].delete(i);
          break;
        end
      foreach (packet.cells[i])
        void'(slices[packet.slice].pool.give_back(packet.cells[i]));
      if (packet.charged)
        admission.credit(packet.global_port(), packet.cell_count());
      packet.charged = 0;
      packet.state = PACKET_DROPPED;
      dropped_packets++;
      dropped_cells += packet.cell_count();
      slice_dropped_packets[packet.slice]++;
      slice_dropped_cells[packet.slice] += packet.cell_count();
    endfunction

    // Take every packet still queued in the model as dropped once the block shows its queues empty
    function void settle_drops();
      foreach (slices[s])
        for (int q = 0; q < QUEUES_PER_SLICE; q++)
          for (int i = 0; i < SOURCES; i++)
            while (slices[s].queues[q].waiting[i].size() > 0) begin
              qm_packet packet;
              packet = slices[s].queues[q].waiting[i][0];
              if (!packet.may_drop)
                fail($sformatf("%s never left", packet.describe()));
              mark_dropped(packet);
            end
    endfunction

    // Take the packets behind a failed packet link as lost
    function void mark_lost(qm_packet packet);
      qm_queue_model target_queue;
      target_queue = slices[packet.slice].queues[packet.queue_index()];
      for (int i = 0; i < target_queue.waiting[packet.source].size(); i++)
        if (target_queue.waiting[packet.source][i] == packet) begin
          target_queue.waiting[packet.source].delete(i);
          break;
        end
      packet.state = PACKET_DROPPED;
      lost_cells += packet.cell_count();
    endfunction

    // ingress lane
    function void enqueued(qm_packet packet, int pointer, bit start, bit last);
      qm_slice_model slice;
      slice = slices[packet.slice];
      enqueued_cells[packet.slice]++;
      if (start) begin
        if (packet.state != PACKET_DROPPED) begin
          slice.queues[packet.queue_index()].add(packet);
          admission.charge(packet.global_port(), packet.cell_count());
          packet.charged = 1;
        end
        enqueued_packets++;
      end
      packet.cells.push_back(pointer);
      if (packet.state == PACKET_DROPPED) begin
        void'(slice.pool.enqueue(pointer, packet.id));
        void'(slice.pool.give_back(pointer));
        return;
      end
      if (!slice.pool.enqueue(pointer, packet.id))
        fail($sformatf("bench enqueued cell %0d of slice %0d that it does not hold", pointer, packet.slice));
      if (last)
        packet.state = PACKET_QUEUED;
    endfunction

    // scheduler lane
    function void requested(int slice, int port, int traffic_class);
      qm_port_model state;
      state = slices[slice].ports[port];
      if (state.outstanding == 0 && state.current == null) begin
        state.timing_request = 1;
        state.request_cycle = cycle;
      end
      state.outstanding++;
    endfunction

    // Count a run of cycles with deq_ready high for every port inside a packet
    function void lane_ready(int slice);
      for (int p = 0; p < PORTS_PER_SLICE; p++)
        if (slices[slice].ports[p].current != null)
          slices[slice].ports[p].ready_cycles++;
    endfunction

    // Drop the latency samples of a lane whose deq_ready was low, and restart its waits
    function void lane_stalled(int slice);
      for (int p = 0; p < PORTS_PER_SLICE; p++) begin
        slices[slice].ports[p].timing_request = 0;
        slices[slice].ports[p].ready_cycles = 0;
      end
    endfunction

    // First cell visible on deq_, whatever ready
    function void first_cell_seen(int slice, int port);
      qm_port_model state;
      int latency;
      state = slices[slice].ports[port];
      if (!state.timing_request)
        return;
      state.timing_request = 0;
      latency = int'(cycle - state.request_cycle);
      latency_samples++;
      if (latency > max_latency)
        max_latency = latency;
    endfunction

    // Check a cell on the dequeue lane and return its packet when it ends
    function qm_packet dequeued(int slice, int port, int traffic_class, int pointer, bit start, bit last, bit error);
      qm_port_model state;
      qm_packet packet;
      int expected;
      state = slices[slice].ports[port];
      dequeued_cells[slice]++;

      // Find the packet by its first cell
      if (start) begin
        qm_queue_model target_queue;
        int source;
        int depth;
        if (state.current != null)
          fail($sformatf("slice %0d port %0d started a packet inside %s", slice, port, state.current.describe()));
        if (traffic_class >= CLASSES) begin
          fail($sformatf("slice %0d port %0d gave class %0d", slice, port, traffic_class));
          return null;
        end
        target_queue = slices[slice].queues[port * CLASSES + traffic_class];
        packet = target_queue.find_head(pointer, source, depth);
        if (packet == null) begin
          fail($sformatf("slice %0d port %0d class %0d gave cell %0d, which starts no queued packet", slice, port, traffic_class, pointer));
          state.current = null;
          return null;
        end
        for (int i = 0; i < depth; i++) begin
          qm_packet skipped;
          skipped = target_queue.waiting[source][0];
          if (!skipped.may_drop)
            fail($sformatf("slice %0d port %0d skipped %s ahead of %s", slice, port, skipped.describe(), packet.describe()));
          mark_dropped(skipped);
        end
        void'(target_queue.waiting[source].pop_front());
        if (packet.state == PACKET_OPEN)
          fail($sformatf("%s left before its last cell arrived", packet.describe()));
        packet.state = PACKET_LEAVING;
        state.current = packet;
        if (log_starts)
          started_queues[slice].push_back(packet.queue_index());
        state.next_index = 0;
        if (state.outstanding > 0)
          state.outstanding--;
      end

      packet = state.current;
      if (packet == null) begin
        fail($sformatf("slice %0d port %0d gave cell %0d with no packet started", slice, port, pointer));
        return null;
      end

      // Check the cell against the chain
      if (traffic_class != packet.traffic_class)
        fail($sformatf("slice %0d port %0d class %0d inside %s", slice, port, traffic_class, packet.describe()));
      if (!start && state.ready_cycles > max_wait)
        max_wait = state.ready_cycles;
      if (!start && state.ready_cycles > 8)
        fail($sformatf("slice %0d port %0d waited %0d cycles with deq_ready high for cell %0d of %s", slice, port,
                       state.ready_cycles, state.next_index, packet.describe()));
      state.ready_cycles = 0;
      expected = packet.cells[state.next_index];
      if (pointer != expected)
        fail($sformatf("slice %0d port %0d gave cell %0d, expected %0d (cell %0d of %s)",
                       slice, port, pointer, expected, state.next_index, packet.describe()));
      if (!slices[slice].pool.dequeue(pointer, packet.id))
        fail($sformatf("slice %0d gave cell %0d, which is not queued for %s", slice, pointer, packet.describe()));
      state.next_index++;
      packet.delivered = state.next_index;

      // Close the packet at its end or at a link error
      if (error) begin
        error_cells++;
        if (!errors_expected)
          fail($sformatf("slice %0d port %0d flagged a link error on cell %0d of %s", slice, port, pointer, packet.describe()));
        if (!last)
          fail($sformatf("slice %0d port %0d flagged a link error without deq_end", slice, port));
        lost_cells += packet.cell_count() - state.next_index;
      end else if (last != (state.next_index == packet.cell_count())) begin
        fail($sformatf("slice %0d port %0d end flag %0d on cell %0d of %s", slice, port, last, state.next_index - 1, packet.describe()));
      end
      if (last || error) begin
        state.current = null;
        packet.state = PACKET_LEFT;
        dequeued_packets++;
        return packet;
      end
      return null;
    endfunction

    // release lane
    function void released(qm_packet packet);
      qm_cell_pool pool;
      pool = slices[packet.slice].pool;
      for (int i = 0; i < packet.delivered; i++)
        if (!pool.give_back(packet.cells[i]))
          fail($sformatf("released cell %0d of %s twice", packet.cells[i], packet.describe()));
      admission.credit(packet.global_port(), packet.delivered);
      packets.delete(packet.id);
    endfunction

    // Packets still owed by the block
    function int packets_waiting();
      int total;
      total = 0;
      foreach (slices[s])
        total += slices[s].queued_packets();
      return total;
    endfunction

    function int unserved_requests();
      int total;
      total = 0;
      foreach (slices[s])
        for (int p = 0; p < PORTS_PER_SLICE; p++)
          if (slices[s].ports[p].current == null)
            total += slices[s].ports[p].outstanding;
      return total;
    endfunction

    function void forget_requests();
      foreach (slices[s])
        for (int p = 0; p < PORTS_PER_SLICE; p++) begin
          slices[s].ports[p].outstanding = 0;
          slices[s].ports[p].timing_request = 0;
        end
    endfunction

    function int ports_sending();
      int total;
      total = 0;
      foreach (slices[s])
        for (int p = 0; p < PORTS_PER_SLICE; p++)
          if (slices[s].ports[p].current != null)
            total++;
      return total;
    endfunction

    function int ports_busy();
      int total;
      total = 0;
      foreach (slices[s])
        for (int p = 0; p < PORTS_PER_SLICE; p++)
          if (slices[s].ports[p].current != null || slices[s].ports[p].outstanding > 0)
            total++;
      return total;
    endfunction
  endclass

  qm_scoreboard board;

endpackage
