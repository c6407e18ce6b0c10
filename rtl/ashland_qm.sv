// Ashland-QM queue manager
module ashland_qm
  import qm_pkg::*;
#(
  parameter logic [5:0]  NODE_ID = 6'd0,
  parameter logic [31:0] IDCODE = 32'h0A51_D0C1,
  parameter int          VOQ_DEPTH = 4
) (
  input  logic                               core_clk,
  input  logic                               ring_clk,
  input  logic                               tck,
  input  logic                               core_rst_n,
  input  logic                               ring_rst_n,
  input  logic                               trst_n,

  input  logic [SOURCES-1:0]                 enq_valid,
  output logic [SOURCES-1:0]                 enq_ready,
  input  logic [SOURCES*GPORT_W-1:0]         enq_port,
  input  logic [SOURCES*CLASS_W-1:0]         enq_class,
  input  logic [SOURCES*CELL_W-1:0]          enq_cell,
  input  logic [SOURCES-1:0]                 enq_start,
  input  logic [SOURCES-1:0]                 enq_end,
  input  logic [SOURCES*LEN_W-1:0]           enq_length,

  output logic [SLICES-1:0]                  alloc_valid,
  input  logic [SLICES-1:0]                  alloc_ready,
  output logic [SLICES*CELL_W-1:0]           alloc_cell,

  output logic [SLICES-1:0]                  deq_valid,
  input  logic [SLICES-1:0]                  deq_ready,
  output logic [SLICES*PORT_W-1:0]           deq_port,
  output logic [SLICES*CLASS_W-1:0]          deq_class,
  output logic [SLICES*CELL_W-1:0]           deq_cell,
  output logic [SLICES-1:0]                  deq_start,
  output logic [SLICES-1:0]                  deq_end,
  output logic [SLICES-1:0]                  deq_error,

  input  logic [SLICES-1:0]                  rel_valid,
  output logic [SLICES-1:0]                  rel_ready,
  input  logic [SLICES*CELL_W-1:0]           rel_head,
  input  logic [SLICES*CELL_W-1:0]           rel_tail,
  input  logic [SLICES*PORT_W-1:0]           rel_port,
  input  logic [SLICES*CELLS_PER_PACKET_W-1:0] rel_cells,

  input  logic [SLICES-1:0]                  sched_req_valid,
  output logic [SLICES-1:0]                  sched_req_ready,
  input  logic [SLICES*PORT_W-1:0]           sched_req_port,
  input  logic [SLICES*CLASS_W-1:0]          sched_req_class,
  output logic [SLICES*SLICE_QUEUES-1:0]     qstat_nonempty,
  output logic [PORTS-1:0]                   qstat_port_ready,

  input  logic                               ring_in_valid,
  output logic                               ring_in_ready,
  input  logic [63:0]                        ring_in_data,
  output logic                               ring_out_valid,
  input  logic                               ring_out_ready,
  output logic [63:0]                        ring_out_data,

  input  logic                               tap_tms,
  input  logic                               tap_tdi,
  output logic                               tap_tdo,

  input  logic                               scan_en,
  input  logic                               scan_mode,
  input  logic [63:0]                        scan_in,
  output logic [63:0]                        scan_out
);

  localparam int QUEUES_PER_SLICE = SLICE_QUEUES;

  localparam int ENQ_RECORD_W = LEN_W + 2 + CELL_W + CLASS_W + PORT_W;
  localparam int PORT_COUNT_W = 11;
  localparam int SLICE_COUNT_W = 12;
  localparam int BLOCK_COUNT_W = 15;
  localparam int BLOCK_THRESHOLD_W = 14;
  localparam int ROOM_W = 16;

  // synchronized resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic ring_core_rst_sync_n;
  logic tap_rst_sync_n;
  logic in_service;
  logic west_rst_sync_n;
  logic east_rst_sync_n;
  logic west_service_q;
  logic east_service_q;
  logic west_in_service;
  logic east_in_service;

  // register ring crossing and bus
  logic                       cdc_req;
  logic                       cdc_write;
  logic [11:0]                cdc_addr;
  logic [31:0]                cdc_wdata;
  logic                       cdc_ack;
  logic [31:0]                cdc_rdata;
  logic                       cdc_error;
  logic [SLICES:0]            reg_valid;
  logic                       reg_write;
  logic [REG_ADDR_W-1:0]      reg_addr;
  logic [REG_DATA_W-1:0]      reg_wdata;
  logic [SLICES:0]            reg_ack;
  logic [(SLICES+1)*REG_DATA_W-1:0] reg_rdata;

  // BIST
  logic                       tap_bist_start_level;
  logic [5:0]                 tap_bist_select;
  logic                       bist_mode;
  logic                       bist_start;
  logic [2:0]                 slice_bist_select;
  logic [SLICES-1:0]          slice_bist_done;
  logic [SLICES*8-1:0]        slice_bist_fail;
  logic [SLICES*7-1:0]        slice_bist_fail_addr;
  logic                       bist_done;
  logic [SLICES*8-1:0]        bist_fail;
  logic                       bist_addr_valid;
  logic [6:0]                 bist_fail_addr;

  // enqueue crossbar and admission
  logic [SLICES-1:0]                  grant_valid;
  logic [SLICES*SOURCE_W-1:0]         grant_source;
  logic [SLICES*ENQ_RECORD_W-1:0]     grant_record;
  logic [SLICES-1:0]                  grant_ready;
  logic [PORTS*PORT_COUNT_W-1:0]      port_threshold;
  logic [SLICES*SLICE_COUNT_W-1:0]    slice_threshold;
  logic [BLOCK_THRESHOLD_W-1:0]       block_threshold;
  logic [PORTS*PORT_COUNT_W-1:0]      port_occupancy;
  logic [SLICES*SLICE_COUNT_W-1:0]    slice_occupancy;
  logic [BLOCK_COUNT_W-1:0]           block_occupancy;
  logic signed [ROOM_W-1:0]           block_room;
  logic [SLICES*CELLS_PER_PACKET_W-1:0] candidate_cells;
  logic [SLICES*CELLS_PER_PACKET_W-1:0] refund_cells;
  logic [SLICES*CELLS_PER_PACKET_W-1:0] released_cells;
  logic [SLICES-1:0]                  drop_event;
  logic [SLICES-1:0]                  release_valid;
  logic [SLICES*PORT_W-1:0]           release_port;
  logic [SLICES*CELLS_PER_PACKET_W-1:0] release_cells;

  // slice pins
  logic [SLICES-1:0]                  slice_enq_valid;
  logic [SLICES-1:0]                  slice_enq_ready;
  logic [SLICES*SOURCE_W-1:0]         slice_enq_source;
  logic [SLICES*PORT_W-1:0]           slice_enq_port;
  logic [SLICES*CLASS_W-1:0]          slice_enq_class;
  logic [SLICES*CELL_W-1:0]           slice_enq_cell;
  logic [SLICES-1:0]                  slice_enq_start;
  logic [SLICES-1:0]                  slice_enq_end;
  logic [SLICES*LEN_W-1:0]            slice_enq_length;
  logic [SLICES-1:0]                  slice_enq_drop;
  logic [SLICES-1:0]                  slice_alloc_valid;
  logic [SLICES-1:0]                  slice_alloc_ready;
  logic [SLICES*CELL_W-1:0]           slice_alloc_cell;
  logic [SLICES-1:0]                  slice_rel_valid;
  logic [SLICES-1:0]                  slice_rel_ready;
  logic [SLICES*CELL_W-1:0]           slice_rel_head;
  logic [SLICES*CELL_W-1:0]           slice_rel_tail;
  logic [SLICES*CELLS_PER_PACKET_W-1:0] slice_rel_cells;
  logic [SLICES-1:0]                  slice_sched_req_valid;
  logic [SLICES-1:0]                  slice_sched_req_ready;
  logic [SLICES*QUEUES_PER_SLICE-1:0] slice_qstat_nonempty;
  logic [PORTS-1:0]                   slice_qstat_port_ready;

  // reset synchronizers
  qm_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_sync_n)
  );

  qm_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  // The raw core reset also has a synchronizer on ring_clk. Its output tells
  // the ring node at once that a core reset has begun, so that the node can
  // hold back a response whose write or read the reset has undone.
  qm_reset_sync u_ring_core_reset (
    .clk(ring_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_core_rst_sync_n)
  );

  qm_reset_sync u_tap_reset (
    .clk(tck),
    .rst_n_in(trst_n),
    .scan_mode(scan_mode),
    .rst_n_out(tap_rst_sync_n)
  );

  assign in_service = core_rst_sync_n & ~bist_mode;

  // The west and east pins each take their own reset synchronizer and a
  // registered service flag placed beside them, so that every ready and valid
  // falls as soon as the core reset is asserted without a path across the die.
  qm_reset_sync u_west_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(west_rst_sync_n)
  );

  qm_reset_sync u_east_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(east_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      west_service_q <= 1'b0;
      east_service_q <= 1'b0;
    end else begin
      west_service_q <= ~bist_mode;
      east_service_q <= ~bist_mode;
    end
  end

  assign west_in_service = west_rst_sync_n & west_service_q;
  assign east_in_service = east_rst_sync_n & east_service_q;

  // register ring
  qm_ring_node #(
    .NODE_ID(NODE_ID)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_sync_n),
    .core_rst_n(ring_core_rst_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .cdc_req(cdc_req),
    .cdc_write(cdc_write),
    .cdc_addr(cdc_addr),
    .cdc_wdata(cdc_wdata),
    .cdc_ack(cdc_ack),
    .cdc_rdata(cdc_rdata),
    .cdc_error(cdc_error)
  );

  qm_reg_bridge u_reg_bridge (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .cdc_req(cdc_req),
    .cdc_write(cdc_write),
    .cdc_addr(cdc_addr),
    .cdc_wdata(cdc_wdata),
    .cdc_ack(cdc_ack),
    .cdc_rdata(cdc_rdata),
    .cdc_error(cdc_error),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // TAP and BIST control
  qm_tap #(
    .IDCODE(IDCODE)
  ) u_tap (
    .tck(tck),
    .rst_n(tap_rst_sync_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .bist_start_level(tap_bist_start_level),
    .bist_select(tap_bist_select),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_addr_valid(bist_addr_valid),
    .bist_fail_addr(bist_fail_addr)
  );

  qm_bist_ctrl u_bist_ctrl (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_start_level(tap_bist_start_level),
    .bist_select(tap_bist_select),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .slice_bist_select(slice_bist_select),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .slice_bist_fail_addr(slice_bist_fail_addr),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_addr_valid(bist_addr_valid),
    .bist_fail_addr(bist_fail_addr)
  );

  // top registers
  qm_top_regs u_top_regs (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .reg_valid(reg_valid[SLICES]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[SLICES]),
    .reg_rdata(reg_rdata[SLICES*REG_DATA_W +: REG_DATA_W]),
    .port_threshold(port_threshold),
    .slice_threshold(slice_threshold),
    .block_threshold(block_threshold),
    .port_occupancy(port_occupancy),
    .slice_occupancy(slice_occupancy),
    .block_occupancy(block_occupancy),
    .drop_event(drop_event),
    .in_service(in_service),
    .bist_mode(bist_mode),
    .bist_done(bist_done)
  );

  // ingress registers, queues and arbiters
  qm_ingress #(
    .VOQ_DEPTH(VOQ_DEPTH)
  ) u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .in_service(west_in_service),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_port(enq_port),
    .enq_class(enq_class),
    .enq_cell(enq_cell),
    .enq_start(enq_start),
    .enq_end(enq_end),
    .enq_length(enq_length),
    .grant_valid(grant_valid),
    .grant_source(grant_source),
    .grant_record(grant_record),
    .grant_ready(grant_ready)
  );

  // admission, one per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_admission
    qm_admission u_admission (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .grant_valid(grant_valid[s]),
      .grant_source(grant_source[s*SOURCE_W +: SOURCE_W]),
      .grant_record(grant_record[s*ENQ_RECORD_W +: ENQ_RECORD_W]),
      .grant_ready(grant_ready[s]),
      .port_threshold(port_threshold[s*PORTS_PER_SLICE*PORT_COUNT_W +: PORTS_PER_SLICE*PORT_COUNT_W]),
      .slice_threshold(slice_threshold[s*SLICE_COUNT_W +: SLICE_COUNT_W]),
      .block_room(block_room),
      .candidate_cells(candidate_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
      .refund_cells(refund_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
      .released_cells(released_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
      .release_valid(release_valid[s]),
      .release_port(release_port[s*PORT_W +: PORT_W]),
      .release_cells(release_cells[s*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
      .drop_event(drop_event[s]),
      .port_occupancy(port_occupancy[s*PORTS_PER_SLICE*PORT_COUNT_W +: PORTS_PER_SLICE*PORT_COUNT_W]),
      .slice_occupancy(slice_occupancy[s*SLICE_COUNT_W +: SLICE_COUNT_W]),
      .enq_valid(slice_enq_valid[s]),
      .enq_ready(slice_enq_ready[s]),
      .enq_source(slice_enq_source[s*SOURCE_W +: SOURCE_W]),
      .enq_port(slice_enq_port[s*PORT_W +: PORT_W]),
      .enq_class(slice_enq_class[s*CLASS_W +: CLASS_W]),
      .enq_cell(slice_enq_cell[s*CELL_W +: CELL_W]),
      .enq_start(slice_enq_start[s]),
      .enq_end(slice_enq_end[s]),
      .enq_length(slice_enq_length[s*LEN_W +: LEN_W]),
      .enq_drop(slice_enq_drop[s])
    );
  end

  qm_block_occupancy u_block_occupancy (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .candidate_cells(candidate_cells),
    .refund_cells(refund_cells),
    .released_cells(released_cells),
    .block_threshold(block_threshold),
    .block_occupancy(block_occupancy),
    .block_room(block_room)
  );

  // return and scheduler paths
  qm_alloc_path u_alloc_path (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_service(west_in_service),
    .slice_alloc_valid(slice_alloc_valid),
    .slice_alloc_ready(slice_alloc_ready),
    .slice_alloc_cell(slice_alloc_cell),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_cell(alloc_cell)
  );

  qm_rel_path u_rel_path (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_service(east_in_service),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_head(rel_head),
    .rel_tail(rel_tail),
    .rel_port(rel_port),
    .rel_cells(rel_cells),
    .slice_rel_valid(slice_rel_valid),
    .slice_rel_ready(slice_rel_ready),
    .slice_rel_head(slice_rel_head),
    .slice_rel_tail(slice_rel_tail),
    .slice_rel_cells(slice_rel_cells),
    .release_valid(release_valid),
    .release_port(release_port),
    .release_cells(release_cells)
  );

  qm_sched_path #(
    .QUEUES_PER_SLICE(QUEUES_PER_SLICE)
  ) u_sched_path (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_service(east_in_service),
    .sched_req_valid(sched_req_valid),
    .sched_req_ready(sched_req_ready),
    .qstat_nonempty(qstat_nonempty),
    .qstat_port_ready(qstat_port_ready),
    .slice_sched_req_valid(slice_sched_req_valid),
    .slice_sched_req_ready(slice_sched_req_ready),
    .slice_qstat_nonempty(slice_qstat_nonempty),
    .slice_qstat_port_ready(slice_qstat_port_ready)
  );

  // slices
  qm_slice u_slice0 (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[0 +: 8]), .scan_out(scan_out[0 +: 8]),
    .enq_valid(slice_enq_valid[0]), .enq_ready(slice_enq_ready[0]), .enq_source(slice_enq_source[0*SOURCE_W +: SOURCE_W]),
    .enq_port(slice_enq_port[0*PORT_W +: PORT_W]), .enq_class(slice_enq_class[0*CLASS_W +: CLASS_W]), .enq_cell(slice_enq_cell[0*CELL_W +: CELL_W]),
    .enq_start(slice_enq_start[0]), .enq_end(slice_enq_end[0]), .enq_length(slice_enq_length[0*LEN_W +: LEN_W]), .enq_drop(slice_enq_drop[0]),
    .alloc_valid(slice_alloc_valid[0]), .alloc_ready(slice_alloc_ready[0]), .alloc_cell(slice_alloc_cell[0*CELL_W +: CELL_W]),
    .deq_valid(deq_valid[0]), .deq_ready(deq_ready[0]), .deq_port(deq_port[0*PORT_W +: PORT_W]), .deq_class(deq_class[0*CLASS_W +: CLASS_W]),
    .deq_cell(deq_cell[0*CELL_W +: CELL_W]), .deq_start(deq_start[0]), .deq_end(deq_end[0]), .deq_error(deq_error[0]),
    .rel_valid(slice_rel_valid[0]), .rel_ready(slice_rel_ready[0]), .rel_head(slice_rel_head[0*CELL_W +: CELL_W]), .rel_tail(slice_rel_tail[0*CELL_W +: CELL_W]),
    .rel_cells(slice_rel_cells[0*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
    .sched_req_valid(slice_sched_req_valid[0]), .sched_req_ready(slice_sched_req_ready[0]),
    .sched_req_port(sched_req_port[0*PORT_W +: PORT_W]), .sched_req_class(sched_req_class[0*CLASS_W +: CLASS_W]),
    .qstat_nonempty(slice_qstat_nonempty[0*QUEUES_PER_SLICE +: QUEUES_PER_SLICE]), .qstat_port_ready(slice_qstat_port_ready[0*PORTS_PER_SLICE +: PORTS_PER_SLICE]),
    .reg_valid(reg_valid[0]), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[0]), .reg_rdata(reg_rdata[0*REG_DATA_W +: REG_DATA_W]),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(slice_bist_done[0]), .bist_fail(slice_bist_fail[0*8 +: 8]),
    .bist_select(slice_bist_select), .bist_fail_addr(slice_bist_fail_addr[0*7 +: 7])
  );

  qm_slice u_slice1 (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[8 +: 8]), .scan_out(scan_out[8 +: 8]),
    .enq_valid(slice_enq_valid[1]), .enq_ready(slice_enq_ready[1]), .enq_source(slice_enq_source[1*SOURCE_W +: SOURCE_W]),
    .enq_port(slice_enq_port[1*PORT_W +: PORT_W]), .enq_class(slice_enq_class[1*CLASS_W +: CLASS_W]), .enq_cell(slice_enq_cell[1*CELL_W +: CELL_W]),
    .enq_start(slice_enq_start[1]), .enq_end(slice_enq_end[1]), .enq_length(slice_enq_length[1*LEN_W +: LEN_W]), .enq_drop(slice_enq_drop[1]),
    .alloc_valid(slice_alloc_valid[1]), .alloc_ready(slice_alloc_ready[1]), .alloc_cell(slice_alloc_cell[1*CELL_W +: CELL_W]),
    .deq_valid(deq_valid[1]), .deq_ready(deq_ready[1]), .deq_port(deq_port[1*PORT_W +: PORT_W]), .deq_class(deq_class[1*CLASS_W +: CLASS_W]),
    .deq_cell(deq_cell[1*CELL_W +: CELL_W]), .deq_start(deq_start[1]), .deq_end(deq_end[1]), .deq_error(deq_error[1]),
    .rel_valid(slice_rel_valid[1]), .rel_ready(slice_rel_ready[1]), .rel_head(slice_rel_head[1*CELL_W +: CELL_W]), .rel_tail(slice_rel_tail[1*CELL_W +: CELL_W]),
    .rel_cells(slice_rel_cells[1*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
    .sched_req_valid(slice_sched_req_valid[1]), .sched_req_ready(slice_sched_req_ready[1]),
    .sched_req_port(sched_req_port[1*PORT_W +: PORT_W]), .sched_req_class(sched_req_class[1*CLASS_W +: CLASS_W]),
    .qstat_nonempty(slice_qstat_nonempty[1*QUEUES_PER_SLICE +: QUEUES_PER_SLICE]), .qstat_port_ready(slice_qstat_port_ready[1*PORTS_PER_SLICE +: PORTS_PER_SLICE]),
    .reg_valid(reg_valid[1]), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[1]), .reg_rdata(reg_rdata[1*REG_DATA_W +: REG_DATA_W]),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(slice_bist_done[1]), .bist_fail(slice_bist_fail[1*8 +: 8]),
    .bist_select(slice_bist_select), .bist_fail_addr(slice_bist_fail_addr[1*7 +: 7])
  );

  qm_slice u_slice2 (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[16 +: 8]), .scan_out(scan_out[16 +: 8]),
    .enq_valid(slice_enq_valid[2]), .enq_ready(slice_enq_ready[2]), .enq_source(slice_enq_source[2*SOURCE_W +: SOURCE_W]),
    .enq_port(slice_enq_port[2*PORT_W +: PORT_W]), .enq_class(slice_enq_class[2*CLASS_W +: CLASS_W]), .enq_cell(slice_enq_cell[2*CELL_W +: CELL_W]),
    .enq_start(slice_enq_start[2]), .enq_end(slice_enq_end[2]), .enq_length(slice_enq_length[2*LEN_W +: LEN_W]), .enq_drop(slice_enq_drop[2]),
    .alloc_valid(slice_alloc_valid[2]), .alloc_ready(slice_alloc_ready[2]), .alloc_cell(slice_alloc_cell[2*CELL_W +: CELL_W]),
    .deq_valid(deq_valid[2]), .deq_ready(deq_ready[2]), .deq_port(deq_port[2*PORT_W +: PORT_W]), .deq_class(deq_class[2*CLASS_W +: CLASS_W]),
    .deq_cell(deq_cell[2*CELL_W +: CELL_W]), .deq_start(deq_start[2]), .deq_end(deq_end[2]), .deq_error(deq_error[2]),
    .rel_valid(slice_rel_valid[2]), .rel_ready(slice_rel_ready[2]), .rel_head(slice_rel_head[2*CELL_W +: CELL_W]), .rel_tail(slice_rel_tail[2*CELL_W +: CELL_W]),
    .rel_cells(slice_rel_cells[2*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
    .sched_req_valid(slice_sched_req_valid[2]), .sched_req_ready(slice_sched_req_ready[2]),
    .sched_req_port(sched_req_port[2*PORT_W +: PORT_W]), .sched_req_class(sched_req_class[2*CLASS_W +: CLASS_W]),
    .qstat_nonempty(slice_qstat_nonempty[2*QUEUES_PER_SLICE +: QUEUES_PER_SLICE]), .qstat_port_ready(slice_qstat_port_ready[2*PORTS_PER_SLICE +: PORTS_PER_SLICE]),
    .reg_valid(reg_valid[2]), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[2]), .reg_rdata(reg_rdata[2*REG_DATA_W +: REG_DATA_W]),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(slice_bist_done[2]), .bist_fail(slice_bist_fail[2*8 +: 8]),
    .bist_select(slice_bist_select), .bist_fail_addr(slice_bist_fail_addr[2*7 +: 7])
  );

  qm_slice u_slice3 (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[24 +: 8]), .scan_out(scan_out[24 +: 8]),
    .enq_valid(slice_enq_valid[3]), .enq_ready(slice_enq_ready[3]), .enq_source(slice_enq_source[3*SOURCE_W +: SOURCE_W]),
    .enq_port(slice_enq_port[3*PORT_W +: PORT_W]), .enq_class(slice_enq_class[3*CLASS_W +: CLASS_W]), .enq_cell(slice_enq_cell[3*CELL_W +: CELL_W]),
    .enq_start(slice_enq_start[3]), .enq_end(slice_enq_end[3]), .enq_length(slice_enq_length[3*LEN_W +: LEN_W]), .enq_drop(slice_enq_drop[3]),
    .alloc_valid(slice_alloc_valid[3]), .alloc_ready(slice_alloc_ready[3]), .alloc_cell(slice_alloc_cell[3*CELL_W +: CELL_W]),
    .deq_valid(deq_valid[3]), .deq_ready(deq_ready[3]), .deq_port(deq_port[3*PORT_W +: PORT_W]), .deq_class(deq_class[3*CLASS_W +: CLASS_W]),
    .deq_cell(deq_cell[3*CELL_W +: CELL_W]), .deq_start(deq_start[3]), .deq_end(deq_end[3]), .deq_error(deq_error[3]),
    .rel_valid(slice_rel_valid[3]), .rel_ready(slice_rel_ready[3]), .rel_head(slice_rel_head[3*CELL_W +: CELL_W]), .rel_tail(slice_rel_tail[3*CELL_W +: CELL_W]),
    .rel_cells(slice_rel_cells[3*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
    .sched_req_valid(slice_sched_req_valid[3]), .sched_req_ready(slice_sched_req_ready[3]),
    .sched_req_port(sched_req_port[3*PORT_W +: PORT_W]), .sched_req_class(sched_req_class[3*CLASS_W +: CLASS_W]),
    .qstat_nonempty(slice_qstat_nonempty[3*QUEUES_PER_SLICE +: QUEUES_PER_SLICE]), .qstat_port_ready(slice_qstat_port_ready[3*PORTS_PER_SLICE +: PORTS_PER_SLICE]),
    .reg_valid(reg_valid[3]), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[3]), .reg_rdata(reg_rdata[3*REG_DATA_W +: REG_DATA_W]),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(slice_bist_done[3]), .bist_fail(slice_bist_fail[3*8 +: 8]),
    .bist_select(slice_bist_select), .bist_fail_addr(slice_bist_fail_addr[3*7 +: 7])
  );

  qm_slice u_slice4 (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[32 +: 8]), .scan_out(scan_out[32 +: 8]),
    .enq_valid(slice_enq_valid[4]), .enq_ready(slice_enq_ready[4]), .enq_source(slice_enq_source[4*SOURCE_W +: SOURCE_W]),
    .enq_port(slice_enq_port[4*PORT_W +: PORT_W]), .enq_class(slice_enq_class[4*CLASS_W +: CLASS_W]), .enq_cell(slice_enq_cell[4*CELL_W +: CELL_W]),
    .enq_start(slice_enq_start[4]), .enq_end(slice_enq_end[4]), .enq_length(slice_enq_length[4*LEN_W +: LEN_W]), .enq_drop(slice_enq_drop[4]),
    .alloc_valid(slice_alloc_valid[4]), .alloc_ready(slice_alloc_ready[4]), .alloc_cell(slice_alloc_cell[4*CELL_W +: CELL_W]),
    .deq_valid(deq_valid[4]), .deq_ready(deq_ready[4]), .deq_port(deq_port[4*PORT_W +: PORT_W]), .deq_class(deq_class[4*CLASS_W +: CLASS_W]),
    .deq_cell(deq_cell[4*CELL_W +: CELL_W]), .deq_start(deq_start[4]), .deq_end(deq_end[4]), .deq_error(deq_error[4]),
    .rel_valid(slice_rel_valid[4]), .rel_ready(slice_rel_ready[4]), .rel_head(slice_rel_head[4*CELL_W +: CELL_W]), .rel_tail(slice_rel_tail[4*CELL_W +: CELL_W]),
    .rel_cells(slice_rel_cells[4*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
    .sched_req_valid(slice_sched_req_valid[4]), .sched_req_ready(slice_sched_req_ready[4]),
    .sched_req_port(sched_req_port[4*PORT_W +: PORT_W]), .sched_req_class(sched_req_class[4*CLASS_W +: CLASS_W]),
    .qstat_nonempty(slice_qstat_nonempty[4*QUEUES_PER_SLICE +: QUEUES_PER_SLICE]), .qstat_port_ready(slice_qstat_port_ready[4*PORTS_PER_SLICE +: PORTS_PER_SLICE]),
    .reg_valid(reg_valid[4]), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[4]), .reg_rdata(reg_rdata[4*REG_DATA_W +: REG_DATA_W]),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(slice_bist_done[4]), .bist_fail(slice_bist_fail[4*8 +: 8]),
    .bist_select(slice_bist_select), .bist_fail_addr(slice_bist_fail_addr[4*7 +: 7])
  );

  qm_slice u_slice5 (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[40 +: 8]), .scan_out(scan_out[40 +: 8]),
    .enq_valid(slice_enq_valid[5]), .enq_ready(slice_enq_ready[5]), .enq_source(slice_enq_source[5*SOURCE_W +: SOURCE_W]),
    .enq_port(slice_enq_port[5*PORT_W +: PORT_W]), .enq_class(slice_enq_class[5*CLASS_W +: CLASS_W]), .enq_cell(slice_enq_cell[5*CELL_W +: CELL_W]),
    .enq_start(slice_enq_start[5]), .enq_end(slice_enq_end[5]), .enq_length(slice_enq_length[5*LEN_W +: LEN_W]), .enq_drop(slice_enq_drop[5]),
    .alloc_valid(slice_alloc_valid[5]), .alloc_ready(slice_alloc_ready[5]), .alloc_cell(slice_alloc_cell[5*CELL_W +: CELL_W]),
    .deq_valid(deq_valid[5]), .deq_ready(deq_ready[5]), .deq_port(deq_port[5*PORT_W +: PORT_W]), .deq_class(deq_class[5*CLASS_W +: CLASS_W]),
    .deq_cell(deq_cell[5*CELL_W +: CELL_W]), .deq_start(deq_start[5]), .deq_end(deq_end[5]), .deq_error(deq_error[5]),
    .rel_valid(slice_rel_valid[5]), .rel_ready(slice_rel_ready[5]), .rel_head(slice_rel_head[5*CELL_W +: CELL_W]), .rel_tail(slice_rel_tail[5*CELL_W +: CELL_W]),
    .rel_cells(slice_rel_cells[5*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
    .sched_req_valid(slice_sched_req_valid[5]), .sched_req_ready(slice_sched_req_ready[5]),
    .sched_req_port(sched_req_port[5*PORT_W +: PORT_W]), .sched_req_class(sched_req_class[5*CLASS_W +: CLASS_W]),
    .qstat_nonempty(slice_qstat_nonempty[5*QUEUES_PER_SLICE +: QUEUES_PER_SLICE]), .qstat_port_ready(slice_qstat_port_ready[5*PORTS_PER_SLICE +: PORTS_PER_SLICE]),
    .reg_valid(reg_valid[5]), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[5]), .reg_rdata(reg_rdata[5*REG_DATA_W +: REG_DATA_W]),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(slice_bist_done[5]), .bist_fail(slice_bist_fail[5*8 +: 8]),
    .bist_select(slice_bist_select), .bist_fail_addr(slice_bist_fail_addr[5*7 +: 7])
  );

  qm_slice u_slice6 (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[48 +: 8]), .scan_out(scan_out[48 +: 8]),
    .enq_valid(slice_enq_valid[6]), .enq_ready(slice_enq_ready[6]), .enq_source(slice_enq_source[6*SOURCE_W +: SOURCE_W]),
    .enq_port(slice_enq_port[6*PORT_W +: PORT_W]), .enq_class(slice_enq_class[6*CLASS_W +: CLASS_W]), .enq_cell(slice_enq_cell[6*CELL_W +: CELL_W]),
    .enq_start(slice_enq_start[6]), .enq_end(slice_enq_end[6]), .enq_length(slice_enq_length[6*LEN_W +: LEN_W]), .enq_drop(slice_enq_drop[6]),
    .alloc_valid(slice_alloc_valid[6]), .alloc_ready(slice_alloc_ready[6]), .alloc_cell(slice_alloc_cell[6*CELL_W +: CELL_W]),
    .deq_valid(deq_valid[6]), .deq_ready(deq_ready[6]), .deq_port(deq_port[6*PORT_W +: PORT_W]), .deq_class(deq_class[6*CLASS_W +: CLASS_W]),
    .deq_cell(deq_cell[6*CELL_W +: CELL_W]), .deq_start(deq_start[6]), .deq_end(deq_end[6]), .deq_error(deq_error[6]),
    .rel_valid(slice_rel_valid[6]), .rel_ready(slice_rel_ready[6]), .rel_head(slice_rel_head[6*CELL_W +: CELL_W]), .rel_tail(slice_rel_tail[6*CELL_W +: CELL_W]),
    .rel_cells(slice_rel_cells[6*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
    .sched_req_valid(slice_sched_req_valid[6]), .sched_req_ready(slice_sched_req_ready[6]),
    .sched_req_port(sched_req_port[6*PORT_W +: PORT_W]), .sched_req_class(sched_req_class[6*CLASS_W +: CLASS_W]),
    .qstat_nonempty(slice_qstat_nonempty[6*QUEUES_PER_SLICE +: QUEUES_PER_SLICE]), .qstat_port_ready(slice_qstat_port_ready[6*PORTS_PER_SLICE +: PORTS_PER_SLICE]),
    .reg_valid(reg_valid[6]), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[6]), .reg_rdata(reg_rdata[6*REG_DATA_W +: REG_DATA_W]),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(slice_bist_done[6]), .bist_fail(slice_bist_fail[6*8 +: 8]),
    .bist_select(slice_bist_select), .bist_fail_addr(slice_bist_fail_addr[6*7 +: 7])
  );

  qm_slice u_slice7 (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[56 +: 8]), .scan_out(scan_out[56 +: 8]),
    .enq_valid(slice_enq_valid[7]), .enq_ready(slice_enq_ready[7]), .enq_source(slice_enq_source[7*SOURCE_W +: SOURCE_W]),
    .enq_port(slice_enq_port[7*PORT_W +: PORT_W]), .enq_class(slice_enq_class[7*CLASS_W +: CLASS_W]), .enq_cell(slice_enq_cell[7*CELL_W +: CELL_W]),
    .enq_start(slice_enq_start[7]), .enq_end(slice_enq_end[7]), .enq_length(slice_enq_length[7*LEN_W +: LEN_W]), .enq_drop(slice_enq_drop[7]),
    .alloc_valid(slice_alloc_valid[7]), .alloc_ready(slice_alloc_ready[7]), .alloc_cell(slice_alloc_cell[7*CELL_W +: CELL_W]),
    .deq_valid(deq_valid[7]), .deq_ready(deq_ready[7]), .deq_port(deq_port[7*PORT_W +: PORT_W]), .deq_class(deq_class[7*CLASS_W +: CLASS_W]),
    .deq_cell(deq_cell[7*CELL_W +: CELL_W]), .deq_start(deq_start[7]), .deq_end(deq_end[7]), .deq_error(deq_error[7]),
    .rel_valid(slice_rel_valid[7]), .rel_ready(slice_rel_ready[7]), .rel_head(slice_rel_head[7*CELL_W +: CELL_W]), .rel_tail(slice_rel_tail[7*CELL_W +: CELL_W]),
    .rel_cells(slice_rel_cells[7*CELLS_PER_PACKET_W +: CELLS_PER_PACKET_W]),
    .sched_req_valid(slice_sched_req_valid[7]), .sched_req_ready(slice_sched_req_ready[7]),
    .sched_req_port(sched_req_port[7*PORT_W +: PORT_W]), .sched_req_class(sched_req_class[7*CLASS_W +: CLASS_W]),
    .qstat_nonempty(slice_qstat_nonempty[7*QUEUES_PER_SLICE +: QUEUES_PER_SLICE]), .qstat_port_ready(slice_qstat_port_ready[7*PORTS_PER_SLICE +: PORTS_PER_SLICE]),
    .reg_valid(reg_valid[7]), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[7]), .reg_rdata(reg_rdata[7*REG_DATA_W +: REG_DATA_W]),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(slice_bist_done[7]), .bist_fail(slice_bist_fail[7*8 +: 8]),
    .bist_select(slice_bist_select), .bist_fail_addr(slice_bist_fail_addr[7*7 +: 7])
  );

endmodule
