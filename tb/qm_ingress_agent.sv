// Ingress sources and buffer writer
module qm_ingress_agent (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [7:0]  enq_valid,
  input  logic [7:0]  enq_ready,
  output logic [47:0] enq_port,
  output logic [23:0] enq_class,
  output logic [79:0] enq_cell,
  output logic [7:0]  enq_start,
  output logic [7:0]  enq_end,
  output logic [111:0] enq_length,
  input  logic [7:0]  alloc_valid,
  output logic [7:0]  alloc_ready,
  input  logic [79:0] alloc_cell
);

  import qm_pkg::*;
  import qm_model_pkg::*;
  import qm_bench_pkg::*;

  // settings
  bit running = 0;
  bit aligned = 0;
  int hold_limit = 40;
  int alloc_ready_percent = 100;
  int gap_percent = 0;

  // plans and state
  qm_plan plans[SOURCES][$];
  int held[SLICES][$];
  qm_packet current[SOURCES];
  qm_plan current_plan[SOURCES];
  int sent[SOURCES];
  int started[SOURCES];
  int finished[SOURCES];
  int pause[SOURCES];

  // held output check
  bit check_hold = 1;
  logic [7:0] alloc_stalled;
  logic [79:0] alloc_stalled_cell;

  initial begin
    alloc_stalled = '0;
    alloc_stalled_cell = '0;
    enq_valid = '0;
    enq_port = '0;
    enq_class = '0;
    enq_cell = '0;
    enq_start = '0;
    enq_end = '0;
    enq_length = '0;
    alloc_ready = '0;
    foreach (current[i]) begin
      current[i] = null;
      sent[i] = 0;
      started[i] = 0;
      finished[i] = 0;
      pause[i] = 0;
    end
  end

  // Drop every plan and pointer, as after a core reset
  function automatic void flush();
    foreach (held[s])
      held[s].delete();
    foreach (current[i]) begin
      current[i] = null;
      sent[i] = 0;
    end
  endfunction

  function automatic void clear_plans();
    foreach (plans[i])
      plans[i].delete();
    foreach (started[i]) begin
      started[i] = 0;
      finished[i] = 0;
    end
  endfunction

  function automatic bit idle();
    foreach (current[i])
      if (current[i] != null || plans[i].size() > 0)
        return 0;
    return enq_valid == '0;
  endfunction

  function automatic int held_count(int slice);
    return held[slice].size();
  endfunction

  // Take the pointer that the plan wants, or the oldest one held
  function automatic int take_pointer(int source);
    int slice;
    qm_plan plan;
    slice = current[source].slice;
    plan = current_plan[source];
    if (plan.cells.size() > sent[source]) begin
      int wanted;
      wanted = plan.cells[sent[source]];
      for (int k = 0; k < held[slice].size(); k++)
        if (held[slice][k] == wanted) begin
          held[slice].delete(k);
          return wanted;
        end
      return -1;
    end
    if (held[slice].size() == 0)
      return -1;
    return held[slice].pop_front();
  endfunction

  function automatic bit barrier_open(int source);
    if (!aligned)
      return 1;
    foreach (finished[j])
      if (finished[j] < started[source])
        return 0;
    return 1;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush();
      alloc_stalled = '0;
      enq_valid <= '0;
      alloc_ready <= '0;
    end else begin

      // Hold a stalled pointer steady until it is taken
      for (int s = 0; s < SLICES; s++) begin
        if (check_hold && alloc_stalled[s]
            && (!alloc_valid[s] || alloc_cell[s*CELL_W +: CELL_W] != alloc_stalled_cell[s*CELL_W +: CELL_W]))
          board.fail($sformatf("slice %0d changed a stalled alloc_ pointer", s));
        alloc_stalled[s] = alloc_valid[s] && !alloc_ready[s];
        alloc_stalled_cell[s*CELL_W +: CELL_W] = alloc_cell[s*CELL_W +: CELL_W];
      end

      // Collect pointers from the allocation lanes
      for (int s = 0; s < SLICES; s++)
        if (alloc_valid[s] && alloc_ready[s]) begin
          board.allocated(s, int'(alloc_cell[s*CELL_W +: CELL_W]));
          held[s].push_back(int'(alloc_cell[s*CELL_W +: CELL_W]));
        end

      for (int i = 0; i < SOURCES; i++) begin

        // Record an accepted cell
        if (enq_valid[i] && enq_ready[i]) begin
          int pointer;
          bit last;
          pointer = int'(enq_cell[i*CELL_W +: CELL_W]);
          last = enq_end[i];
          assert (board.pointer_live(current[i].slice, pointer))
            else $error("source %0d used cell %0d of slice %0d, which it does not hold", i, pointer, current[i].slice);
          board.enqueued(current[i], pointer, enq_start[i], last);
          sent[i]++;
          if (last) begin
            current[i] = null;
            finished[i]++;
            pause[i] = current_plan[i].gap;
          end
        end
      end

      // Offer each source's next cell once every transfer of this edge is known
      for (int i = 0; i < SOURCES; i++) begin
        if (!(enq_valid[i] && !enq_ready[i])) begin
          bit offer;
          offer = 0;
          if (current[i] == null && pause[i] > 0)
            pause[i]--;
          else if (current[i] == null && running && plans[i].size() > 0 && barrier_open(i)) begin
            qm_plan plan;
            plan = plans[i].pop_front();
            current_plan[i] = plan;
            current[i] = board.create_packet(i, plan.global_port, plan.traffic_class, plan.length, plan.may_drop || plan.expect_drop);
            if (plan.expect_drop)
              board.mark_dropped(current[i]);
            sent[i] = 0;
            started[i]++;
          end
          if (current[i] != null && $urandom_range(99) >= gap_percent) begin
            int pointer;
            pointer = take_pointer(i);
            if (pointer >= 0) begin
              offer = 1;
              enq_port[i*6 +: 6] <= 6'(current[i].slice * PORTS_PER_SLICE + current[i].port);
              enq_class[i*3 +: 3] <= 3'(current[i].traffic_class);
              enq_cell[i*CELL_W +: CELL_W] <= CELL_W'(pointer);
              enq_start[i] <= (sent[i] == 0);
              enq_end[i] <= (sent[i] == current[i].cell_count() - 1);
              enq_length[i*LEN_W +: LEN_W] <= LEN_W'(current[i].length);
            end
          end
          enq_valid[i] <= offer;
        end
      end

      // Ask for pointers up to the holding limit
      for (int s = 0; s < SLICES; s++)
        alloc_ready[s] <= held[s].size() < hold_limit && $urandom_range(99) < alloc_ready_percent;
    end
  end

endmodule
