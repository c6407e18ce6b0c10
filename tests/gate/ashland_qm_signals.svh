// Block pins

logic                                  core_clk;
logic                                  ring_clk;
logic                                  tck;
logic                                  core_rst_n;
logic                                  ring_rst_n;
logic                                  trst_n;

logic [SOURCES-1:0]                    enq_valid;
wire  [SOURCES-1:0]                    enq_ready;
logic [SOURCES*GPORT_W-1:0]            enq_port;
logic [SOURCES*CLASS_W-1:0]            enq_class;
logic [SOURCES*CELL_W-1:0]             enq_cell;
logic [SOURCES-1:0]                    enq_start;
logic [SOURCES-1:0]                    enq_end;
logic [SOURCES*LEN_W-1:0]              enq_length;

wire  [SLICES-1:0]                     alloc_valid;
logic [SLICES-1:0]                     alloc_ready;
wire  [SLICES*CELL_W-1:0]              alloc_cell;

wire  [SLICES-1:0]                     deq_valid;
logic [SLICES-1:0]                     deq_ready;
wire  [SLICES*PORT_W-1:0]              deq_port;
wire  [SLICES*CLASS_W-1:0]             deq_class;
wire  [SLICES*CELL_W-1:0]              deq_cell;
wire  [SLICES-1:0]                     deq_start;
wire  [SLICES-1:0]                     deq_end;
wire  [SLICES-1:0]                     deq_error;

logic [SLICES-1:0]                     rel_valid;
wire  [SLICES-1:0]                     rel_ready;
logic [SLICES*CELL_W-1:0]              rel_head;
logic [SLICES*CELL_W-1:0]              rel_tail;
logic [SLICES*PORT_W-1:0]              rel_port;
logic [SLICES*CELLS_PER_PACKET_W-1:0]  rel_cells;

logic [SLICES-1:0]                     sched_req_valid;
wire  [SLICES-1:0]                     sched_req_ready;
logic [SLICES*PORT_W-1:0]              sched_req_port;
logic [SLICES*CLASS_W-1:0]             sched_req_class;
wire  [SLICES*SLICE_QUEUES-1:0]        qstat_nonempty;
wire  [PORTS-1:0]                      qstat_port_ready;

logic                                  ring_in_valid;
wire                                   ring_in_ready;
logic [63:0]                           ring_in_data;
wire                                   ring_out_valid;
logic                                  ring_out_ready;
wire  [63:0]                           ring_out_data;

logic                                  tap_tms;
logic                                  tap_tdi;
wire                                   tap_tdo;

logic                                  scan_en;
logic                                  scan_mode;
logic [63:0]                           scan_in;
wire  [63:0]                           scan_out;

// Hold every lane idle, with its fields at a given value
task automatic hold_lanes_idle(logic field);
  {enq_valid, alloc_ready, deq_ready, rel_valid, sched_req_valid} = '0;
  {ring_in_valid, ring_out_ready} = '0;
  enq_port = {SOURCES*GPORT_W{field}};
  enq_class = {SOURCES*CLASS_W{field}};
  enq_cell = {SOURCES*CELL_W{field}};
  enq_start = {SOURCES{field}};
  enq_end = {SOURCES{field}};
  enq_length = {SOURCES*LEN_W{field}};
  rel_head = {SLICES*CELL_W{field}};
  rel_tail = {SLICES*CELL_W{field}};
  rel_port = {SLICES*PORT_W{field}};
  rel_cells = {SLICES*CELLS_PER_PACKET_W{field}};
  sched_req_port = {SLICES*PORT_W{field}};
  sched_req_class = {SLICES*CLASS_W{field}};
  ring_in_data = {64{field}};
endtask
