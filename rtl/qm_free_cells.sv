// Free-cell manager
module qm_free_cells
  import qm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic               in_service,
  input  logic               port_enable,

  input  logic               rel_valid,
  output logic               rel_ready,
  input  logic [CELL_W-1:0]  rel_head,
  input  logic [CELL_W-1:0]  rel_tail,
  input  logic [CELLS_PER_PACKET_W-1:0] rel_cells,

  input  logic               record_drop,
  input  logic               drop_valid,
  input  logic [CELL_W-1:0]  drop_cell,
  output logic               accept_next,

  input  logic               enqueue_write_valid,
  input  logic               enqueue_write_bank,
  output logic               join_valid,
  output logic [CELL_W-1:0]  join_cell,
  output logic [CELL_W-1:0]  join_next,

  output logic               alloc_ren,
  output logic [6:0]         alloc_raddr,
  input  logic [1:0][63:0]   alloc_rdata,

  output logic               alloc_valid,
  input  logic               alloc_ready,
  output logic [CELL_W-1:0]  alloc_cell,

  output logic [CELL_W:0]    free_cells,
  output logic               link_corrected,
  output logic               link_uncorrectable
);

  // ring thresholds
  localparam int RING = 16;
  localparam int RING_W = 4;
  localparam int PARK_AT = 8;
  localparam int JOIN_AT = 10;
  localparam int READY_LIMIT = RING;

  logic [CELL_W-1:0]   ring_first [RING];
  logic [CELL_W-1:0]   ring_last [RING];
  logic [RING_W-1:0]   ring_head_q;
  logic [RING_W-1:0]   ring_tail_q;
  logic [RING_W:0]     ring_count_q;
  logic [RING_W-1:0]   newest;
  logic [RING_W-1:0]   second;
  logic [RING_W-1:0]   push_base;
  logic [RING_W-1:0]   drop_slot;

  logic                released_valid_q;
  logic [CELL_W-1:0]   released_head_q;
  logic [CELL_W-1:0]   released_tail_q;
  logic [CELLS_PER_PACKET_W-1:0] released_cells_q;
  logic                ready_q;

  logic                ready_valid_q;
  logic [CELL_W-1:0]   ready_first_q;
  logic [CELL_W-1:0]   ready_last_q;
  logic                parked_valid_q;
  logic [CELL_W-1:0]   parked_first_q;
  logic [CELL_W-1:0]   parked_last_q;

  logic                current_valid_q;
  logic                counting_q;
  logic [CELL_W-1:0]   current_cell_q;
  logic [CELL_W-1:0]   current_last_q;

  logic [1:0]          out_valid_q;
  logic [CELL_W-1:0]   out_cell_q;
  logic [CELL_W-1:0]   spare_cell_q;
  logic                out_take;
  logic [1:0]          out_after_take;
  logic [1:0]          out_free_slot;
  logic                current_last_clk;
  logic                parked_clk;
  logic                ready_load;
  logic                ready_clk;
  logic                spare_load;
  logic                spare_clk;

  logic [CELL_W:0]     free_q;

  logic [15:0]         link_word;
  logic [CELL_LINK_DATA_W-1:0] link_data;
  logic                link_fixed;
  logic                link_bad;
  logic [CELL_W-1:0]   next_cell;

  logic                issue;
  logic                at_last;
  logic                park;
  logic                follow;
  logic                take_ready;
  logic                refill;
  logic                pop_ring;
  logic                refill_from_park;
  logic                join_now;
  logic [RING_W:0]     count_in_flight;

  // register each release at the pins
  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      released_valid_q <= 1'b0;
    else
      released_valid_q <= rel_valid && rel_ready;
  end

  always_ff @(posedge clk) begin
    if (rel_valid && rel_ready) begin
      released_head_q <= rel_head;
      released_tail_q <= rel_tail;
      released_cells_q <= rel_cells;
    end
  end

  // Count every chain that may still reach the ring, including one release
  // and one drop under each of the two ready values not yet used up.
  assign count_in_flight = ring_count_q + (RING_W + 1)'(released_valid_q) + (RING_W + 1)'(drop_valid)
                         + (RING_W + 1)'(record_drop) + (RING_W + 1)'({ready_q, 1'b0}) + (RING_W + 1)'(2);
  assign accept_next = in_service && (count_in_flight <= (RING_W + 1)'(READY_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= accept_next;
  end

  assign rel_ready = ready_q && port_enable;

  // read the link of the current cell
  assign link_word = alloc_rdata[current_cell_q[CELL_W-1]][16 * current_cell_q[1:0] +: 16];

  qm_secded_cell_dec u_link_decoder (
    .codeword      (link_word),
    .data          (link_data),
    .corrected     (link_fixed),
    .uncorrectable (link_bad)
  );

  assign next_cell = link_data[CELL_W-1:0];

  // decide this cycle's step
  assign issue = current_valid_q && !out_valid_q[1];
  assign at_last = counting_q ? (current_cell_q == '1) : (current_cell_q == current_last_q);
  assign park = issue && !counting_q && !at_last && !parked_valid_q && ready_valid_q
             && (ring_count_q >= (RING_W + 1)'(PARK_AT));
  assign follow = issue && !counting_q && !at_last && !park;
  assign take_ready = ready_valid_q && ((issue && (at_last || park)) || !current_valid_q);

  // The read address takes the decoded link only through the last mux, and
  // every select comes from registers.
  assign alloc_raddr = follow ? next_cell[8:2] : ready_first_q[8:2];
  assign alloc_ren = follow || take_ready;

  assign link_corrected = issue && !counting_q && !at_last && link_fixed;
  assign link_uncorrectable = issue && !counting_q && !at_last && link_bad;

  // walk the current chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b1;
      counting_q <= 1'b1;
      current_cell_q <= '0;
    end else if (take_ready) begin
      current_valid_q <= 1'b1;
      counting_q <= 1'b0;
      current_cell_q <= ready_first_q;
    end else if (issue && at_last) begin
      current_valid_q <= 1'b0;
      counting_q <= 1'b0;
    end else if (issue && counting_q) begin
      current_cell_q <= current_cell_q + CELL_W'(1);
    end else if (follow) begin
      current_valid_q <= !link_bad;
      current_cell_q <= next_cell;
    end
  end

  // last cell of the chain under walk
  qm_clock_gate u_current_last_gate (.clk (clk), .enable (take_ready), .test_enable (scan_en), .gated_clk (current_last_clk));

  always_ff @(posedge current_last_clk) begin
    current_last_q <= ready_last_q;
  end

  // park the rest of a long chain
  always_ff @(posedge clk) begin
    if (!rst_n)
      parked_valid_q <= 1'b0;
    else if (park)
      parked_valid_q <= !link_bad;
    else if (refill_from_park)
      parked_valid_q <= 1'b0;
  end

  qm_clock_gate u_parked_gate (.clk (clk), .enable (park), .test_enable (scan_en), .gated_clk (parked_clk));

  always_ff @(posedge parked_clk) begin
    parked_first_q <= next_cell;
    parked_last_q <= current_last_q;
  end

  // refill the ready chain, newest first
  assign refill = !ready_valid_q || take_ready;
  assign pop_ring = refill && (ring_count_q != '0);
  assign refill_from_park = refill && (ring_count_q == '0) && parked_valid_q;
  assign newest = ring_tail_q - RING_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_valid_q <= 1'b0;
    else if (refill)
      ready_valid_q <= pop_ring || refill_from_park;
  end

  assign ready_load = pop_ring || refill_from_park;

  qm_clock_gate u_ready_gate (.clk (clk), .enable (ready_load), .test_enable (scan_en), .gated_clk (ready_clk));

  always_ff @(posedge ready_clk) begin
    if (pop_ring) begin
      ready_first_q <= ring_first[newest];
      ready_last_q <= ring_last[newest];
    end else begin
      ready_first_q <= parked_first_q;
      ready_last_q <= parked_last_q;
    end
  end

  // Join the two oldest chains by writing the link of the first one's last
  // cell. The newest chain is never one of them, because joins start only
  // with many chains queued.
  assign second = ring_head_q + RING_W'(1);
  assign join_now = (ring_count_q >= (RING_W + 1)'(JOIN_AT))
             && !(enqueue_write_valid && (enqueue_write_bank == ring_last[ring_head_q][CELL_W-1]));
  assign join_valid = join_now;
  assign join_cell = ring_last[ring_head_q];
  assign join_next = ring_first[second];

  // push released and dropped chains
  assign push_base = ring_tail_q - RING_W'(pop_ring);
  assign drop_slot = push_base + RING_W'(released_valid_q);

  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic [CELL_W-1:0] ring_first_q;
    logic [CELL_W-1:0] ring_last_q;

    assign ring_first[e] = ring_first_q;
    assign ring_last[e] = ring_last_q;

    logic release_here;
    logic drop_here;
    logic join_here;
    logic first_load;
    logic last_load;
    logic first_clk;
    logic last_clk;

    // A drop lands after a release of the same cycle, and a join after both.
    assign release_here = released_valid_q && (push_base == RING_W'(e));
    assign drop_here = drop_valid && (drop_slot == RING_W'(e));
    assign join_here = join_now && (second == RING_W'(e));
    assign first_load = release_here || drop_here || join_here;
    assign last_load = release_here || drop_here;

    // first cell of the chain
    qm_clock_gate u_first_gate (.clk (clk), .enable (first_load), .test_enable (scan_en), .gated_clk (first_clk));

    always_ff @(posedge first_clk) begin
      if (join_here)
        ring_first_q <= ring_first[ring_head_q];
      else if (drop_here)
        ring_first_q <= drop_cell;
      else
        ring_first_q <= released_head_q;
    end

    // last cell of the chain
    qm_clock_gate u_last_gate (.clk (clk), .enable (last_load), .test_enable (scan_en), .gated_clk (last_clk));

    always_ff @(posedge last_clk) begin
      if (drop_here)
        ring_last_q <= drop_cell;
      else
        ring_last_q <= released_tail_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service) begin
      ring_head_q <= '0;
      ring_tail_q <= '0;
      ring_count_q <= '0;
    end else begin
      ring_head_q <= ring_head_q + RING_W'(join_now);
      ring_tail_q <= push_base + RING_W'(released_valid_q) + RING_W'(drop_valid);
      ring_count_q <= ring_count_q + (RING_W + 1)'(released_valid_q) + (RING_W + 1)'(drop_valid)
                    - (RING_W + 1)'(pop_ring) - (RING_W + 1)'(join_now);
    end
  end

  // hold issued pointers for the pins
  assign out_take = alloc_valid && alloc_ready;
  assign out_after_take = out_take ? (out_valid_q >> 1) : out_valid_q;
  assign out_free_slot = ~out_after_take & {out_after_take[0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      out_valid_q <= '0;
    else if (issue)
      out_valid_q <= {out_after_take[0], 1'b1};
    else
      out_valid_q <= out_after_take;
  end

  // The first entry drives alloc_cell and stays on the ungated clock.
  always_ff @(posedge clk) begin
    if (issue && out_free_slot[0])
      out_cell_q <= current_cell_q;
    else if (out_take)
      out_cell_q <= spare_cell_q;
  end

  // second issued pointer
  assign spare_load = issue && out_free_slot[1];

  qm_clock_gate u_spare_gate (.clk (clk), .enable (spare_load), .test_enable (scan_en), .gated_clk (spare_clk));

  always_ff @(posedge spare_clk) begin
    spare_cell_q <= current_cell_q;
  end

  assign alloc_valid = out_valid_q[0] && port_enable;
  assign alloc_cell = out_cell_q;

  // count cells out on alloc_ and back by drop or release
  always_ff @(posedge clk) begin
    if (!rst_n)
      free_q <= (CELL_W + 1)'(CELLS);
    else
      free_q <= free_q - (CELL_W + 1)'(out_take) + (CELL_W + 1)'(drop_valid) + (released_valid_q ? (CELL_W + 1)'(released_cells_q) : '0);
  end

  assign free_cells = free_q;

  // ring bounds and write ports
  always_ff @(posedge clk) begin
    if (rst_n && in_service) begin
      ring_overflow: assert (ring_count_q + (RING_W + 1)'(released_valid_q) + (RING_W + 1)'(drop_valid)
                             <= (RING_W + 1)'(RING) + (RING_W + 1)'(pop_ring) + (RING_W + 1)'(join_now));
      join_bank_free: assert (!(join_now && enqueue_write_valid && (enqueue_write_bank == join_cell[CELL_W-1])));
    end
  end

endmodule
