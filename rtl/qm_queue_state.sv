// Queue state and packet links
module qm_queue_state
  import qm_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic                          in_service,

  input  logic                          packet_valid,
  input  logic [QUEUES_PER_SLICE-1:0]   packet_queue,
  input  logic [CELL_W-1:0]             packet_head,
  input  logic [LEN_W-1:0]              packet_length,
  input  logic [CELLS_PER_PACKET_W-1:0] packet_cells,

  input  logic                          lookup_valid,
  input  logic                          lookup_stall,
  input  logic [QUEUES_PER_SLICE-1:0]   lookup_queue,
  output logic                          lookup_nonempty,
  output logic [CELL_W-1:0]             lookup_head,
  output logic [CELLS_PER_PACKET_W-1:0] lookup_cells,

  output logic                          link_ren,
  output logic [6:0]                    link_raddr,
  input  logic [3:0][63:0]              link_rdata,
  output logic [3:0]                    link_wen,
  output logic [6:0]                    link_waddr,
  output logic [63:0]                   link_wdata,
  output logic [63:0]                   link_wmask,

  input  logic                          inject_armed,
  input  logic [PKT_LINK_CODE_W-1:0]    inject_mask,
  output logic                          inject_used,

  output logic [QUEUES_PER_SLICE-1:0]   qstat_nonempty,
  output logic [QUEUES_PER_SLICE-1:0][CELL_W:0] queue_packets,
  output logic                          empty_request,
  output logic                          link_corrected,
  output logic                          link_uncorrectable,
  output logic [CELL_W:0]               packets_lost
);

  localparam int COUNT_W = CELL_W + 1;

  // per-queue state
  logic [CELL_W-1:0]             head_cell [QUEUES_PER_SLICE];
  logic [CELLS_PER_PACKET_W-1:0] head_cells [QUEUES_PER_SLICE];
  logic [QUEUES_PER_SLICE-1:0]   next_valid_q;
  logic [CELL_W-1:0]             next_cell [QUEUES_PER_SLICE];
  logic [CELLS_PER_PACKET_W-1:0] next_cells [QUEUES_PER_SLICE];
  logic [CELL_W-1:0]             tail [QUEUES_PER_SLICE];
  logic [COUNT_W-1:0]            count [QUEUES_PER_SLICE];
  logic [QUEUES_PER_SLICE-1:0]   nonempty_q;

  // fetched packet link, one cycle after its read
  logic                          fetched_valid_q;
  logic [QUEUES_PER_SLICE-1:0]   fetched_queue_q;
  logic                          fetched_is_head_q;
  logic                          fetched_bad_q;
  logic [CELL_W-1:0]             fetched_cell_q;
  logic [CELLS_PER_PACKET_W-1:0] fetched_cells_q;

  // packet link read in flight
  logic                          reading_q;
  logic [QUEUES_PER_SLICE-1:0]   reading_queue_q;
  logic [1:0]                    reading_bank_q;
  logic                          reading_half_q;

  // effective state of every queue
  logic [QUEUES_PER_SLICE-1:0]   fetched_here;
  logic [QUEUES_PER_SLICE-1:0]   truncated;
  logic [QUEUES_PER_SLICE-1:0]   nonempty_now;
  logic [QUEUES_PER_SLICE-1:0]   in_read_data;
  logic [QUEUES_PER_SLICE-1:0]   next_known;
  logic [CELL_W-1:0]             head_cell_now [QUEUES_PER_SLICE];
  logic [CELLS_PER_PACKET_W-1:0] head_cells_now [QUEUES_PER_SLICE];
  logic [CELL_W-1:0]             next_cell_now [QUEUES_PER_SLICE];
  logic [CELLS_PER_PACKET_W-1:0] next_cells_now [QUEUES_PER_SLICE];
  logic [CELL_W-1:0]             tail_now [QUEUES_PER_SLICE];
  logic [COUNT_W-1:0]            count_now [QUEUES_PER_SLICE];

  logic                          pop;
  logic [QUEUES_PER_SLICE-1:0]   pop_here;
  logic [QUEUES_PER_SLICE-1:0]   link_here;
  logic [COUNT_W-1:0]            pop_count;
  logic                          pop_in_read_data;
  logic                          pop_next_known;
  logic [CELL_W-1:0]             pop_next_cell;
  logic                          read;
  logic [CELL_W-1:0]             read_cell;

  logic [29:0]                   link_code;
  logic [PKT_LINK_DATA_W-1:0]    link_data;
  logic                          link_fixed;
  logic                          link_bad;
  logic [CELL_W-1:0]             fetched_cell;
  logic [LEN_W-1:0]              fetched_length;

  logic                          tail_nonempty;
  logic [CELL_W-1:0]             tail_cell;
  logic [PKT_LINK_CODE_W-1:0]    write_code;
  logic [PKT_LINK_CODE_W-1:0]    write_sent;
  logic [COUNT_W-1:0]            lost_count;

  // decode the packet link that arrived
  assign link_code = link_rdata[reading_bank_q][32 * reading_half_q +: 30];

  qm_secded_pkt_dec u_link_decoder (
    .codeword      (link_code),
    .data          (link_data),
    .corrected     (link_fixed),
    .uncorrectable (link_bad)
  );

  assign fetched_cell = link_data[CELL_W-1:0];
  assign fetched_length = link_data[PKT_LINK_DATA_W-1:CELL_W];
  assign link_corrected = reading_q && link_fixed;
  assign link_uncorrectable = reading_q && link_bad;

  // The fetched register stands in for one queue's head or next packet for
  // one cycle, which keeps the decoded link off the flops of every queue.
  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      fetched_here[q] = fetched_valid_q && fetched_queue_q[q];
      truncated[q] = fetched_here[q] && fetched_bad_q;
      in_read_data[q] = reading_q && reading_queue_q[q];
      if (fetched_here[q] && fetched_is_head_q) begin
        head_cell_now[q] = fetched_cell_q;
        head_cells_now[q] = fetched_cells_q;
      end else begin
        head_cell_now[q] = head_cell[q];
        head_cells_now[q] = head_cells[q];
      end
      if (fetched_here[q] && !fetched_is_head_q) begin
        next_cell_now[q] = fetched_cell_q;
        next_cells_now[q] = fetched_cells_q;
      end else begin
        next_cell_now[q] = next_cell[q];
        next_cells_now[q] = next_cells[q];
      end
      next_known[q] = !truncated[q] && (next_valid_q[q] || (fetched_here[q] && !fetched_is_head_q));
      if (truncated[q]) begin
        count_now[q] = fetched_is_head_q ? COUNT_W'(0) : COUNT_W'(1);
        nonempty_now[q] = !fetched_is_head_q;
        tail_now[q] = fetched_is_head_q ? tail[q] : head_cell[q];
      end else begin
        count_now[q] = count[q];
        nonempty_now[q] = nonempty_q[q];
        tail_now[q] = tail[q];
      end
    end
  end

  // look up the requested queue
  always_comb begin
    lookup_head = '0;
    lookup_cells = '0;
    pop_count = '0;
    pop_next_cell = '0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      lookup_head |= lookup_queue[q] ? head_cell_now[q] : '0;
      lookup_cells |= lookup_queue[q] ? head_cells_now[q] : '0;
      pop_count |= lookup_queue[q] ? count_now[q] : '0;
      pop_next_cell |= lookup_queue[q] ? next_cell_now[q] : '0;
    end
  end

  assign lookup_nonempty = |(lookup_queue & nonempty_now);
  assign pop_in_read_data = |(lookup_queue & in_read_data);
  assign pop_next_known = |(lookup_queue & next_known);
  assign empty_request = lookup_valid && !lookup_stall && !lookup_nonempty;

  assign pop = lookup_valid && !lookup_stall && lookup_nonempty;
  assign pop_here = pop ? lookup_queue : '0;
  assign link_here = packet_valid ? packet_queue : '0;

  // Prefetch the link of the new head when the queue keeps a packet after
  // it. Back-to-back pops of one queue close the loop through the decoder.
  assign read = pop && (pop_count >= COUNT_W'(3));
  assign read_cell = pop_in_read_data ? fetched_cell : pop_next_cell;
  assign link_ren = read;
  assign link_raddr = read_cell[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      reading_q <= 1'b0;
    else
      reading_q <= read && !(pop_in_read_data && link_bad);
  end

  always_ff @(posedge clk) begin
    reading_queue_q <= lookup_queue;
    reading_bank_q <= read_cell[CELL_W-1:CELL_W-2];
    reading_half_q <= read_cell[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      fetched_valid_q <= 1'b0;
    else
      fetched_valid_q <= reading_q;
  end

  always_ff @(posedge clk) begin
    fetched_queue_q <= reading_queue_q;
    fetched_is_head_q <= pop && pop_in_read_data;
    fetched_bad_q <= link_bad;
    fetched_cell_q <= fetched_cell;
    fetched_cells_q <= (fetched_length == '0) ? CELLS_PER_PACKET_W'(1) : cells_of_length(fetched_length);
  end

  // update every queue
  for (genvar q = 0; q < QUEUES_PER_SLICE; q++) begin : g_queue
    logic [CELL_W-1:0] head_cell_q;
    logic [CELLS_PER_PACKET_W-1:0] head_cells_q;
    logic [CELL_W-1:0] next_cell_q;
    logic [CELLS_PER_PACKET_W-1:0] next_cells_q;
    logic [CELL_W-1:0] tail_q;
    logic [COUNT_W-1:0] count_q;

    assign head_cell[q] = head_cell_q;
    assign head_cells[q] = head_cells_q;
    assign next_cell[q] = next_cell_q;
    assign next_cells[q] = next_cells_q;
    assign tail[q] = tail_q;
    assign count[q] = count_q;

    logic [COUNT_W-1:0] count_up;
    logic [COUNT_W-1:0] count_down;
    logic [COUNT_W-1:0] count_next;
    logic               nonempty_next;
    logic               head_load;
    logic               next_link;
    logic               next_load;
    logic               tail_load;
    logic               count_load;
    logic               head_clk;
    logic               next_clk;
    logic               tail_clk;
    logic               count_clk;

    // Step the count from its register, so that only the final select waits
    // for the pop and a truncation.
    assign count_up = count[q] + COUNT_W'(1);
    assign count_down = count[q] - COUNT_W'(1);

    always_comb begin
      if (truncated[q]) begin
        count_next = count_now[q] + COUNT_W'(link_here[q]) - COUNT_W'(pop_here[q]);
        nonempty_next = link_here[q] || (!fetched_is_head_q && !pop_here[q]);
      end else if (link_here[q] && !pop_here[q]) begin
        count_next = count_up;
        nonempty_next = 1'b1;
      end else if (pop_here[q] && !link_here[q]) begin
        count_next = count_down;
        nonempty_next = (count[q] != COUNT_W'(1));
      end else begin
        count_next = count[q];
        nonempty_next = nonempty_q[q];
      end
    end

    // count
    assign count_load = !rst_n || !in_service || truncated[q] || (link_here[q] != pop_here[q]);

    qm_clock_gate u_count_gate (.clk (clk), .enable (count_load), .test_enable (scan_en), .gated_clk (count_clk));

    always_ff @(posedge count_clk) begin
      if (!rst_n || !in_service)
        count_q <= '0;
      else
        count_q <= count_next;
    end

    // The flags stay on the ungated clock. The nonempty flag drives
    // qstat_nonempty, and the next flag also loads on a pop with a link or a
    // fetched next packet, where the count holds.
    always_ff @(posedge clk) begin
      if (!rst_n || !in_service) begin
        nonempty_q[q] <= 1'b0;
        next_valid_q[q] <= 1'b0;
      end else begin
        nonempty_q[q] <= nonempty_next;
        if (pop_here[q]) begin
          next_valid_q[q] <= (count_now[q] == COUNT_W'(2)) && link_here[q];
        end else if (link_here[q] && (count_now[q] == COUNT_W'(1))) begin
          next_valid_q[q] <= 1'b1;
        end else if (fetched_here[q] && !fetched_is_head_q) begin
          next_valid_q[q] <= !fetched_bad_q;
        end else if (truncated[q]) begin
          next_valid_q[q] <= 1'b0;
        end
      end
    end

    // head packet
    assign head_load = pop_here[q] ? ((count_now[q] == COUNT_W'(1)) || !in_read_data[q])
                                   : ((link_here[q] && (count_now[q] == '0)) || (fetched_here[q] && fetched_is_head_q));

    qm_clock_gate u_head_gate (.clk (clk), .enable (head_load), .test_enable (scan_en), .gated_clk (head_clk));

    always_ff @(posedge head_clk) begin
      if (pop_here[q] && (count_now[q] == COUNT_W'(1))) begin
        head_cell_q <= packet_head;
        head_cells_q <= packet_cells;
      end else if (pop_here[q]) begin
        head_cell_q <= next_cell_now[q];
        head_cells_q <= next_cells_now[q];
      end else if (link_here[q] && (count_now[q] == '0)) begin
        head_cell_q <= packet_head;
        head_cells_q <= packet_cells;
      end else begin
        head_cell_q <= fetched_cell_q;
        head_cells_q <= fetched_cells_q;
      end
    end

    // next packet
    assign next_link = link_here[q] && (count_now[q] == COUNT_W'(pop_here[q]) + COUNT_W'(1));
    assign next_load = next_link || (!pop_here[q] && fetched_here[q] && !fetched_is_head_q);

    qm_clock_gate u_next_gate (.clk (clk), .enable (next_load), .test_enable (scan_en), .gated_clk (next_clk));

    always_ff @(posedge next_clk) begin
      if (next_link) begin
        next_cell_q <= packet_head;
        next_cells_q <= packet_cells;
      end else begin
        next_cell_q <= fetched_cell_q;
        next_cells_q <= fetched_cells_q;
      end
    end

    // tail packet
    assign tail_load = link_here[q] || (truncated[q] && !fetched_is_head_q);

    qm_clock_gate u_tail_gate (.clk (clk), .enable (tail_load), .test_enable (scan_en), .gated_clk (tail_clk));

    always_ff @(posedge tail_clk) begin
      if (link_here[q])
        tail_q <= packet_head;
      else
        tail_q <= head_cell[q];
    end
  end

  // Link a complete packet behind the tail. The tail's own entry is written
  // even when its packet leaves in the same cycle, which is harmless.
  always_comb begin
    tail_cell = '0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++)
      tail_cell |= packet_queue[q] ? tail_now[q] : '0;
  end

  assign tail_nonempty = |(packet_queue & nonempty_now);

  qm_secded_pkt_enc u_link_encoder (
    .data     ({packet_length, packet_head}),
    .codeword (write_code)
  );

  assign inject_used = packet_valid && tail_nonempty && inject_armed;
  assign write_sent = write_code ^ (inject_used ? inject_mask : '0);

  always_comb begin
    for (int b = 0; b < 4; b++)
      link_wen[b] = packet_valid && tail_nonempty && (tail_cell[CELL_W-1:CELL_W-2] == 2'(b));
  end

  assign link_waddr = tail_cell[7:1];
  assign link_wdata = {2'b00, write_sent, 2'b00, write_sent};
  assign link_wmask = tail_cell[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  // count packets lost behind a bad link
  always_comb begin
    lost_count = '0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++)
      lost_count |= truncated[q] ? (count[q] - count_now[q]) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      packets_lost <= '0;
    else
      packets_lost <= lost_count;
  end

  assign qstat_nonempty = nonempty_q;

  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++)
      queue_packets[q] = count[q];
  end

  // a popped queue always knows its next packet
  always_ff @(posedge clk) begin
    if (rst_n && in_service)
      next_packet_known: assert (!(pop && (pop_count >= COUNT_W'(2)) && !pop_in_read_data && !pop_next_known));
  end

endmodule
