// Enqueue unit
module qm_enqueue
  import qm_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = 32,
  parameter int QUEUE_W = $clog2(QUEUES_PER_SLICE)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic                          in_service,
  input  logic                          port_enable,
  input  logic                          accept_next,

  input  logic                          enq_valid,
  output logic                          enq_ready,
  input  logic [SOURCE_W-1:0]           enq_source,
  input  logic [PORT_W-1:0]             enq_port,
  input  logic [CLASS_W-1:0]            enq_class,
  input  logic [CELL_W-1:0]             enq_cell,
  input  logic                          enq_start,
  input  logic                          enq_end,
  input  logic [LEN_W-1:0]              enq_length,
  input  logic                          enq_drop,

  output logic                          record_drop,

  output logic                          link_write_valid,
  output logic [CELL_W-1:0]             link_write_cell,
  output logic                          link_write_end,
  output logic [CELL_W-1:0]             link_write_next,

  output logic                          packet_valid,
  output logic [QUEUES_PER_SLICE-1:0]   packet_queue,
  output logic [CELL_W-1:0]             packet_head,
  output logic [LEN_W-1:0]              packet_length,
  output logic [CELLS_PER_PACKET_W-1:0] packet_cells,

  output logic                          drop_valid,
  output logic [CELL_W-1:0]             drop_cell
);

  localparam int CLASSES = QUEUES_PER_SLICE / PORTS_PER_SLICE;

  logic                  ready_q;
  logic                  record_valid_q;
  logic [SOURCE_W-1:0]   record_source_q;
  logic [PORT_W-1:0]     record_port_q;
  logic [CLASS_W-1:0]    record_class_q;
  logic [CELL_W-1:0]     record_cell_q;
  logic                  record_start_q;
  logic                  record_end_q;
  logic [LEN_W-1:0]      record_length_q;
  logic                  record_drop_q;

  logic [SOURCES-1:0]    open_q;
  logic [QUEUE_W:0]      open_queue [SOURCES];
  logic [CELL_W-1:0]     open_head [SOURCES];
  logic [LEN_W-1:0]      open_length [SOURCES];
  logic [CELL_W-1:0]     open_previous [SOURCES];

  logic                  source_open;
  logic [QUEUE_W:0]      source_queue;
  logic [CELL_W-1:0]     source_head;
  logic [LEN_W-1:0]      source_length;
  logic [CELL_W-1:0]     source_previous;
  logic [QUEUE_W:0]      record_queue;
  logic                  record_queue_ok;
  logic                  kept;
  logic                  first_cell;
  logic                  later_cell;
  logic                  closes;
  logic [QUEUE_W:0]      closing_queue;
  logic [CELL_W-1:0]     closing_head;
  logic [LEN_W-1:0]      closing_length;

  // capture one record at the pins
  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      record_valid_q <= 1'b0;
    else
      record_valid_q <= enq_valid && enq_ready;
  end

  always_ff @(posedge clk) begin
    if (enq_valid && enq_ready) begin
      record_source_q <= enq_source;
      record_port_q <= enq_port;
      record_class_q <= enq_class;
      record_cell_q <= enq_cell;
      record_start_q <= enq_start;
      record_end_q <= enq_end;
      record_length_q <= enq_length;
      record_drop_q <= enq_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= accept_next;
  end

  assign enq_ready = ready_q && port_enable;
  assign record_drop = record_valid_q && record_drop_q;

  // look up the open packet of the source
  assign source_open = open_q[record_source_q];
  assign source_queue = open_queue[record_source_q];
  assign source_head = open_head[record_source_q];
  assign source_length = open_length[record_source_q];
  assign source_previous = open_previous[record_source_q];

  // A class outside the slice's queues gives a queue index that matches no
  // queue, so such a packet is never linked.
  assign record_queue_ok = (record_class_q < CLASS_W'(CLASSES));
  assign record_queue = record_queue_ok ? ((QUEUE_W + 1)'(record_port_q) * (QUEUE_W + 1)'(CLASSES) + (QUEUE_W + 1)'(record_class_q))
                                        : (QUEUE_W + 1)'(QUEUES_PER_SLICE);

  // classify the record
  assign kept = record_valid_q && !record_drop_q;
  assign first_cell = kept && record_start_q;
  assign later_cell = kept && !record_start_q && source_open;
  assign closes = (first_cell || later_cell) && record_end_q;
  assign closing_queue = first_cell ? record_queue : source_queue;
  assign closing_head = first_cell ? record_cell_q : source_head;
  assign closing_length = first_cell ? record_length_q : source_length;

  // update the open packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
    end else if (first_cell) begin
      open_q[record_source_q] <= !record_end_q;
    end else if (later_cell && record_end_q) begin
      open_q[record_source_q] <= 1'b0;
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [QUEUE_W:0] queue_q;
    logic [CELL_W-1:0] head_q;
    logic [LEN_W-1:0] length_q;
    logic [CELL_W-1:0] previous_q;

    assign open_queue[s] = queue_q;
    assign open_head[s] = head_q;
    assign open_length[s] = length_q;
    assign open_previous[s] = previous_q;

    logic source_here;
    logic packet_load;
    logic previous_load;
    logic packet_clk;
    logic previous_clk;

    assign source_here = (record_source_q == SOURCE_W'(s));
    assign packet_load = first_cell && source_here;
    assign previous_load = (first_cell || later_cell) && source_here;

    // packet fields on its first cell
    qm_clock_gate u_packet_gate (.clk (clk), .enable (packet_load), .test_enable (scan_en), .gated_clk (packet_clk));

    always_ff @(posedge packet_clk) begin
      queue_q <= record_queue;
      head_q <= record_cell_q;
      length_q <= record_length_q;
    end

    // last cell kept
    qm_clock_gate u_previous_gate (.clk (clk), .enable (previous_load), .test_enable (scan_en), .gated_clk (previous_clk));

    always_ff @(posedge previous_clk) begin
      previous_q <= record_cell_q;
    end
  end

  // link the previous cell to this one
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_write_valid <= 1'b0;
    else
      link_write_valid <= later_cell;
  end

  always_ff @(posedge clk) begin
    link_write_cell <= source_previous;
    link_write_end <= record_end_q;
    link_write_next <= record_cell_q;
  end

  // hand a complete packet to its queue
  always_ff @(posedge clk) begin
    if (!rst_n)
      packet_valid <= 1'b0;
    else
      packet_valid <= closes;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++)
      packet_queue[q] <= (closing_queue == (QUEUE_W + 1)'(q));
    packet_head <= closing_head;
    packet_length <= closing_length;
    packet_cells <= (closing_length == '0) ? CELLS_PER_PACKET_W'(1) : cells_of_length(closing_length);
  end

  // return a dropped cell as a chain of one
  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_valid <= 1'b0;
    else
      drop_valid <= record_drop;
  end

  always_ff @(posedge clk) begin
    drop_cell <= record_cell_q;
  end

endmodule
