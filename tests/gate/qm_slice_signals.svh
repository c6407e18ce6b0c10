// Slice pins

logic                        core_clk;
logic                        core_rst_n;
logic                        scan_en;
logic                        scan_mode;
logic [7:0]                  scan_in;
wire  [7:0]                  scan_out;

logic                        enq_valid;
wire                         enq_ready;
logic [SOURCE_W-1:0]         enq_source;
logic [PORT_W-1:0]           enq_port;
logic [CLASS_W-1:0]          enq_class;
logic [CELL_W-1:0]           enq_cell;
logic                        enq_start;
logic                        enq_end;
logic [LEN_W-1:0]            enq_length;
logic                        enq_drop;

wire                         alloc_valid;
logic                        alloc_ready;
wire  [CELL_W-1:0]           alloc_cell;

wire                         deq_valid;
logic                        deq_ready;
wire  [PORT_W-1:0]           deq_port;
wire  [CLASS_W-1:0]          deq_class;
wire  [CELL_W-1:0]           deq_cell;
wire                         deq_start;
wire                         deq_end;
wire                         deq_error;

logic                        rel_valid;
wire                         rel_ready;
logic [CELL_W-1:0]           rel_head;
logic [CELL_W-1:0]           rel_tail;
logic [CELLS_PER_PACKET_W-1:0] rel_cells;

logic                        sched_req_valid;
wire                         sched_req_ready;
logic [PORT_W-1:0]           sched_req_port;
logic [CLASS_W-1:0]          sched_req_class;
wire  [SLICE_QUEUES-1:0]     qstat_nonempty;
wire  [PORTS_PER_SLICE-1:0]  qstat_port_ready;

logic                        reg_valid;
logic                        reg_write;
logic [REG_ADDR_W-1:0]       reg_addr;
logic [REG_DATA_W-1:0]       reg_wdata;
wire                         reg_ack;
wire  [REG_DATA_W-1:0]       reg_rdata;

logic                        bist_mode;
logic                        bist_start;
wire                         bist_done;
wire  [7:0]                  bist_fail;
logic [2:0]                  bist_select;
wire  [6:0]                  bist_fail_addr;

// Hold every lane idle, with its fields at a given value
task automatic hold_lanes_idle(logic field);
  {enq_valid, enq_drop, alloc_ready, deq_ready, rel_valid, sched_req_valid, reg_valid, reg_write} = '0;
  {bist_mode, bist_start} = '0;
  bist_select = '0;
  enq_source = {SOURCE_W{field}};
  enq_port = {PORT_W{field}};
  enq_class = {CLASS_W{field}};
  enq_cell = {CELL_W{field}};
  {enq_start, enq_end} = {2{field}};
  enq_length = {LEN_W{field}};
  rel_head = {CELL_W{field}};
  rel_tail = {CELL_W{field}};
  rel_cells = {CELLS_PER_PACKET_W{field}};
  sched_req_port = {PORT_W{field}};
  sched_req_class = {CLASS_W{field}};
  reg_addr = {REG_ADDR_W{field}};
  reg_wdata = {REG_DATA_W{field}};
endtask
