// Dequeue engine of one port
module qm_dequeue_engine
  import qm_pkg::*;
#(
  parameter int REQUEST_PLACES = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic                          in_service,

  input  logic                          lane_open,
  input  logic                          granted,
  input  logic                          grant_held,
  input  logic                          link_pending,
  input  logic [CELL_W-1:0]             link_next,
  input  logic                          link_bad,

  input  logic                          fresh_load,
  input  logic [CELLS_PER_PACKET_W-1:0] fresh_cells,
  input  logic [CLASS_W-1:0]            fresh_class,

  input  logic                          packet_load,
  input  logic [CELL_W-1:0]             packet_head,
  input  logic [CELLS_PER_PACKET_W-1:0] packet_cells,
  input  logic [CLASS_W-1:0]            packet_class,

  output logic                          busy,
  output logic                          sendable,
  output logic                          first_pending,
  output logic [CELL_W-1:0]             current_cell,
  output logic [CLASS_W-1:0]            current_class,
  output logic                          current_start,
  output logic                          current_last,
  output logic [2:0]                    wait_cycles,
  output logic                          places_waiting,
  output logic                          ending_soon,
  output logic [$clog2(REQUEST_PLACES+2)-1:0] held,
  output logic [CELLS_PER_PACKET_W-1:0] cells_lost
);

  localparam int PLACE_W = $clog2(REQUEST_PLACES + 1);

  logic                          busy_q;
  logic                          dead_q;
  logic                          first_q;
  logic                          live;
  logic                          broken;
  logic [CELL_W-1:0]             cell_q;
  logic [CELLS_PER_PACKET_W-1:0] cells_left_q;
  logic [CLASS_W-1:0]            class_q;
  logic                          start_q;
  logic [2:0]                    wait_q;

  logic [PLACE_W-1:0]            places_q;
  logic [CELL_W-1:0]             place_head [REQUEST_PLACES];
  logic [CELLS_PER_PACKET_W-1:0] place_cells [REQUEST_PLACES];
  logic [CLASS_W-1:0]            place_class [REQUEST_PLACES];

  logic                          sent;
  logic                          ends;
  logic                          load_next;
  logic                          from_places;
  logic                          from_packet;
  logic                          place_pop;
  logic                          place_push;
  logic [PLACE_W-1:0]            places_after_pop;
  logic                          current_load;
  logic                          current_clk;
  logic                          cell_load;
  logic                          cell_clk;

  // A bad link kills the packet at the cell already sent. The engine then
  // sits dead for one cycle and takes its next packet from a register, which
  // keeps the link decoder off the request places.
  assign live = busy_q && !dead_q;
  assign broken = live && link_pending && link_bad;
  assign sent = granted && live && !broken;
  assign ends = dead_q || (granted && live && (cells_left_q == CELLS_PER_PACKET_W'(1)));

  // choose the next packet
  assign load_next = ends || !busy_q;
  assign from_places = load_next && (places_q != '0);
  assign from_packet = load_next && (places_q == '0) && packet_load;
  assign place_pop = from_places;
  assign place_push = packet_load && !from_packet;
  assign places_after_pop = places_q - PLACE_W'(place_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      dead_q <= 1'b0;
    else
      dead_q <= broken && !ends;
  end

  // A packet popped for an idle port whose first cell could not go at once
  // waits here ahead of continuing packets. It is not yet in progress.
  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      first_q <= 1'b0;
    else if (from_packet && !busy_q)
      first_q <= 1'b1;
    else if (granted || load_next)
      first_q <= 1'b0;
  end

  // walk the current packet
  always_ff @(posedge clk) begin
    if (!rst_n || !in_service) begin
      busy_q <= 1'b0;
    end else if (fresh_load) begin
      busy_q <= 1'b1;
    end else if (load_next) begin
      busy_q <= from_places || from_packet;
    end
  end

  // The enables leave out the link decoder's bad flag, so that the decoder
  // stays off the gates. A broken link therefore holds these registers
  // inside an open gate, as a sent cell holds the class and the cell.
  assign current_load = fresh_load || from_places || from_packet || (granted && live);
  assign cell_load = !fresh_load && (from_places || from_packet || link_pending);

  // length, class and start of the current packet
  qm_clock_gate u_current_gate (.clk (clk), .enable (current_load), .test_enable (scan_en), .gated_clk (current_clk));

  always_ff @(posedge current_clk) begin
    if (fresh_load) begin
      cells_left_q <= fresh_cells - CELLS_PER_PACKET_W'(1);
      class_q <= fresh_class;
      start_q <= 1'b0;
    end else if (from_places) begin
      cells_left_q <= place_cells[0];
      class_q <= place_class[0];
      start_q <= 1'b1;
    end else if (from_packet) begin
      cells_left_q <= packet_cells;
      class_q <= packet_class;
      start_q <= 1'b1;
    end else if (sent) begin
      cells_left_q <= cells_left_q - CELLS_PER_PACKET_W'(1);
      start_q <= 1'b0;
    end
  end

  // current cell
  qm_clock_gate u_cell_gate (.clk (clk), .enable (cell_load), .test_enable (scan_en), .gated_clk (cell_clk));

  always_ff @(posedge cell_clk) begin
    if (from_places)
      cell_q <= place_head[0];
    else if (from_packet)
      cell_q <= packet_head;
    else if (!sent)
      cell_q <= link_next;
  end

  // Count cycles since the last grant, frozen while the lane is full.
  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      wait_q <= '0;
    else if (granted || !busy_q || first_q)
      wait_q <= '0;
    else if (lane_open && (wait_q != 3'd7))
      wait_q <= wait_q + 3'd1;
  end

  // queue waiting packets in order
  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      places_q <= '0;
    else
      places_q <= places_after_pop + PLACE_W'(place_push);
  end

  for (genvar i = 0; i < REQUEST_PLACES; i++) begin : g_place
    logic [CELL_W-1:0] place_head_q;
    logic [CELLS_PER_PACKET_W-1:0] place_cells_q;
    logic [CLASS_W-1:0] place_class_q;

    assign place_head[i] = place_head_q;
    assign place_cells[i] = place_cells_q;
    assign place_class[i] = place_class_q;

    logic place_write;
    logic place_load;
    logic place_clk;

    assign place_write = place_push && (places_after_pop == PLACE_W'(i));

    // place record, moved up on a pop
    if (i < REQUEST_PLACES - 1) begin : g_shift
      assign place_load = place_write || place_pop;

      qm_clock_gate u_place_gate (.clk (clk), .enable (place_load), .test_enable (scan_en), .gated_clk (place_clk));

      always_ff @(posedge place_clk) begin
        if (place_write) begin
          place_head_q <= packet_head;
          place_cells_q <= packet_cells;
          place_class_q <= packet_class;
        end else begin
          place_head_q <= place_head[i + 1];
          place_cells_q <= place_cells[i + 1];
          place_class_q <= place_class[i + 1];
        end
      end
    end else begin : g_last
      assign place_load = place_write;

      qm_clock_gate u_place_gate (.clk (clk), .enable (place_load), .test_enable (scan_en), .gated_clk (place_clk));

      always_ff @(posedge place_clk) begin
        place_head_q <= packet_head;
        place_cells_q <= packet_cells;
        place_class_q <= packet_class;
      end
    end
  end

  assign busy = busy_q;
  assign sendable = live;
  assign first_pending = first_q;
  assign current_cell = cell_q;
  assign current_class = class_q;
  assign current_start = start_q;
  assign current_last = (cells_left_q == CELLS_PER_PACKET_W'(1));
  assign wait_cycles = wait_q;
  assign places_waiting = (places_q != '0);

  // A request let in by a ready bit decided now claims the grant slot five
  // cycles later, so an engine can be idle for it when it holds at most four
  // cells in all, or five with the grant of this cycle, or is dead. A waiting
  // packet counts its own length, because the arbiter learns in time of a
  // bad link that cuts it short.
  always_comb begin
    logic [5:0] cells_held;
    cells_held = (cells_left_q > CELLS_PER_PACKET_W'(5)) ? 6'd6 : 6'(cells_left_q);
    for (int i = 0; i < REQUEST_PLACES; i++)
      if (places_q > PLACE_W'(i))
        cells_held += (place_cells[i] > CELLS_PER_PACKET_W'(5)) ? 6'd6 : 6'(place_cells[i]);
    ending_soon = busy_q && (dead_q || (cells_held <= 6'd4 + 6'(grant_held)));
  end

  assign held = ($clog2(REQUEST_PLACES+2))'(places_q) + ($clog2(REQUEST_PLACES+2))'(busy_q);
  assign cells_lost = broken ? cells_left_q : '0;

  // places never overflow, and a packet in progress never starves
  always_ff @(posedge clk) begin
    if (rst_n && in_service) begin
      places_overflow: assert (!(place_push && (places_after_pop == PLACE_W'(REQUEST_PLACES))));
      fresh_on_idle: assert (!(fresh_load && (busy_q || places_q != '0)));
      starvation_bound: assert (!(busy_q && !first_q && lane_open && !granted && (wait_q == 3'd7)));
    end
  end

endmodule
