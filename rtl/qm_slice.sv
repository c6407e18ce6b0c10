// Queue manager slice
module qm_slice
  import qm_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = SLICE_QUEUES
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out,

  input  logic                        enq_valid,
  output logic                        enq_ready,
  input  logic [SOURCE_W-1:0]         enq_source,
  input  logic [PORT_W-1:0]           enq_port,
  input  logic [CLASS_W-1:0]          enq_class,
  input  logic [CELL_W-1:0]           enq_cell,
  input  logic                        enq_start,
  input  logic                        enq_end,
  input  logic [LEN_W-1:0]            enq_length,
  input  logic                        enq_drop,

  output logic                        alloc_valid,
  input  logic                        alloc_ready,
  output logic [CELL_W-1:0]           alloc_cell,

  output logic                        deq_valid,
  input  logic                        deq_ready,
  output logic [PORT_W-1:0]           deq_port,
  output logic [CLASS_W-1:0]          deq_class,
  output logic [CELL_W-1:0]           deq_cell,
  output logic                        deq_start,
  output logic                        deq_end,
  output logic                        deq_error,

  input  logic                        rel_valid,
  output logic                        rel_ready,
  input  logic [CELL_W-1:0]           rel_head,
  input  logic [CELL_W-1:0]           rel_tail,
  input  logic [CELLS_PER_PACKET_W-1:0] rel_cells,

  input  logic                        sched_req_valid,
  output logic                        sched_req_ready,
  input  logic [PORT_W-1:0]           sched_req_port,
  input  logic [CLASS_W-1:0]          sched_req_class,

  output logic [QUEUES_PER_SLICE-1:0] qstat_nonempty,
  output logic [PORTS_PER_SLICE-1:0]  qstat_port_ready,

  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [REG_ADDR_W-1:0]       reg_addr,
  input  logic [REG_DATA_W-1:0]       reg_wdata,
  output logic                        reg_ack,
  output logic [REG_DATA_W-1:0]       reg_rdata,

  input  logic                        bist_mode,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [7:0]                  bist_fail,
  input  logic [2:0]                  bist_select,
  output logic [6:0]                  bist_fail_addr
);

  // A port's ready bit is decided six cycles before the request it lets in
  // can take a place (slice and top copies of the bit, pin register, skid,
  // lookup). A port that takes a request in every cycle therefore has six
  // requests on their way behind its current packet, and the packet that
  // finishes in the deciding cycle makes room for one of them.
  localparam int REQUEST_PLACES = 5;
  localparam int HELD_W = $clog2(REQUEST_PLACES + 2);

  logic rst_n;
  logic retired_q;
  logic in_service;
  logic port_rst_n;
  logic port_service_q;
  logic port_enable;

  // enqueue
  logic                          accept_next;
  logic                          record_drop;
  logic                          link_write_valid;
  logic [CELL_W-1:0]             link_write_cell;
  logic                          link_write_end;
  logic [CELL_W-1:0]             link_write_next;
  logic                          packet_valid;
  logic [QUEUES_PER_SLICE-1:0]   packet_queue;
  logic [CELL_W-1:0]             packet_head;
  logic [LEN_W-1:0]              packet_length;
  logic [CELLS_PER_PACKET_W-1:0] packet_cells;
  logic                          drop_valid;
  logic [CELL_W-1:0]             drop_cell;

  // free cells and cell links
  logic                          join_valid;
  logic [CELL_W-1:0]             join_cell;
  logic [CELL_W-1:0]             join_next;
  logic                          alloc_ren;
  logic [6:0]                    alloc_raddr;
  logic [1:0][63:0]              alloc_rdata;
  logic [CELL_W:0]               free_cells;
  logic                          alloc_corrected;
  logic                          alloc_uncorrectable;
  logic [1:0]                    cell_wen;
  logic [1:0][6:0]               cell_waddr;
  logic [1:0][63:0]              cell_wdata;
  logic [1:0][63:0]              cell_wmask;

  // requests and queues
  logic                          hole;
  logic                          stall_next;
  logic                          next_valid;
  logic [PORT_W-1:0]             next_port;
  logic                          lookup_valid;
  logic                          lookup_stall;
  logic                          lookup_pops;
  logic [PORT_W-1:0]             lookup_port;
  logic [CLASS_W-1:0]            lookup_class;
  logic [QUEUES_PER_SLICE-1:0]   lookup_queue;
  logic                          lookup_nonempty;
  logic [CELL_W-1:0]             lookup_head;
  logic [CELLS_PER_PACKET_W-1:0] lookup_cells;
  logic [PORTS_PER_SLICE-1:0][2:0]         waiting;
  logic                          packet_ren;
  logic [6:0]                    packet_raddr;
  logic [3:0][63:0]              packet_rdata;
  logic [3:0]                    packet_wen;
  logic [6:0]                    packet_waddr;
  logic [63:0]                   packet_wdata;
  logic [63:0]                   packet_wmask;
  logic [QUEUES_PER_SLICE-1:0][CELL_W:0] queue_packets;
  logic                          empty_request;
  logic                          packet_corrected;
  logic                          packet_uncorrectable;
  logic [CELL_W:0]               packets_lost;

  // dequeue
  logic [PORTS_PER_SLICE-1:0]              grant;
  logic                          grant_valid;
  logic                          grant_fresh;
  logic                          lane_open;
  logic                          lane_open_next;
  logic [PORTS_PER_SLICE-1:0]              busy;
  logic [PORTS_PER_SLICE-1:0]              sendable;
  logic [PORTS_PER_SLICE-1:0]              first_pending;
  logic [PORTS_PER_SLICE-1:0][CELL_W-1:0]  current_cell;
  logic [PORTS_PER_SLICE-1:0][CLASS_W-1:0] current_class;
  logic [PORTS_PER_SLICE-1:0]              current_start;
  logic [PORTS_PER_SLICE-1:0]              current_last;
  logic [PORTS_PER_SLICE-1:0][2:0]         wait_cycles;
  logic [PORTS_PER_SLICE-1:0]              places_waiting;
  logic [PORTS_PER_SLICE-1:0]              ending_soon;
  logic [PORTS_PER_SLICE-1:0][HELD_W-1:0]  held;
  logic [PORTS_PER_SLICE-1:0][CELLS_PER_PACKET_W-1:0] engine_cells_lost;
  logic [CELLS_PER_PACKET_W-1:0] cells_lost;
  logic                          walk_ren;
  logic [6:0]                    walk_raddr;
  logic [1:0][63:0]              walk_rdata;
  logic [PORTS_PER_SLICE-1:0]              link_pending;
  logic [CELL_W-1:0]             link_next;
  logic                          link_bad;
  logic                          walk_corrected;

  // registers and test
  logic                          inject_cell_armed;
  logic [CELL_LINK_CODE_W-1:0]   inject_cell_mask;
  logic                          inject_cell_used;
  logic                          inject_packet_armed;
  logic [PKT_LINK_CODE_W-1:0]    inject_packet_mask;
  logic                          inject_packet_used;
  logic                          bist_ren;
  logic                          bist_wen;
  logic [6:0]                    bist_addr;
  logic                          bist_wdata;
  logic                          bist_check;
  logic                          bist_expect;
  logic                          bist_clear;
  logic [7:0][6:0]               macro_fail_addr;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // synchronize the core reset
  qm_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // BIST overwrites the links, so the slice stays out of service until the
  // next core reset once bist_mode has been seen.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      retired_q <= 1'b0;
    else if (bist_mode)
      retired_q <= 1'b1;
  end

  assign in_service = rst_n && !retired_q;

  // The ports take their own synchronizer and a registered service flag,
  // both placed at the pins, so the gating stays off the long reset tree.
  qm_reset_sync u_port_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      port_service_q <= 1'b0;
    else
      port_service_q <= in_service;
  end

  assign port_enable = port_rst_n && port_service_q;

  // enqueue unit
  qm_enqueue #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_enqueue (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .in_service       (in_service),
    .port_enable      (port_enable),
    .accept_next      (accept_next),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_source       (enq_source),
    .enq_port         (enq_port),
    .enq_class        (enq_class),
    .enq_cell         (enq_cell),
    .enq_start        (enq_start),
    .enq_end          (enq_end),
    .enq_length       (enq_length),
    .enq_drop         (enq_drop),
    .record_drop      (record_drop),
    .link_write_valid (link_write_valid),
    .link_write_cell  (link_write_cell),
    .link_write_end   (link_write_end),
    .link_write_next  (link_write_next),
    .packet_valid     (packet_valid),
    .packet_queue     (packet_queue),
    .packet_head      (packet_head),
    .packet_length    (packet_length),
    .packet_cells     (packet_cells),
    .drop_valid       (drop_valid),
    .drop_cell        (drop_cell)
  );

  // free-cell manager
  qm_free_cells u_free_cells (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .in_service          (in_service),
    .port_enable         (port_enable),
    .rel_valid           (rel_valid),
    .rel_ready           (rel_ready),
    .rel_head            (rel_head),
    .rel_tail            (rel_tail),
    .rel_cells           (rel_cells),
    .record_drop         (record_drop),
    .drop_valid          (drop_valid),
    .drop_cell           (drop_cell),
    .accept_next         (accept_next),
    .enqueue_write_valid (link_write_valid),
    .enqueue_write_bank  (link_write_cell[CELL_W-1]),
    .join_valid          (join_valid),
    .join_cell           (join_cell),
    .join_next           (join_next),
    .alloc_ren           (alloc_ren),
    .alloc_raddr         (alloc_raddr),
    .alloc_rdata         (alloc_rdata),
    .alloc_valid         (alloc_valid),
    .alloc_ready         (alloc_ready),
    .alloc_cell          (alloc_cell),
    .free_cells          (free_cells),
    .link_corrected      (alloc_corrected),
    .link_uncorrectable  (alloc_uncorrectable)
  );

  // cell link writes to both copies
  qm_cell_link_write u_cell_link_write (
    .enqueue_valid (link_write_valid),
    .enqueue_cell  (link_write_cell),
    .enqueue_end   (link_write_end),
    .enqueue_next  (link_write_next),
    .join_valid    (join_valid),
    .join_cell     (join_cell),
    .join_next     (join_next),
    .inject_armed  (inject_cell_armed),
    .inject_mask   (inject_cell_mask),
    .inject_used   (inject_cell_used),
    .bank_wen      (cell_wen),
    .bank_waddr    (cell_waddr),
    .bank_wdata    (cell_wdata),
    .bank_wmask    (cell_wmask)
  );

  // scheduler requests
  qm_request_skid #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_request_skid (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .in_service      (in_service),
    .port_enable     (port_enable),
    .sched_req_valid (sched_req_valid),
    .sched_req_ready (sched_req_ready),
    .sched_req_port  (sched_req_port),
    .sched_req_class (sched_req_class),
    .hole            (hole),
    .stall_next      (stall_next),
    .next_valid      (next_valid),
    .next_port       (next_port),
    .lookup_valid    (lookup_valid),
    .lookup_stall    (lookup_stall),
    .lookup_port     (lookup_port),
    .lookup_class    (lookup_class),
    .lookup_queue    (lookup_queue),
    .waiting         (waiting)
  );

  assign lookup_pops = lookup_valid && !lookup_stall;

  // queue state
  qm_queue_state #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_queue_state (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .in_service         (in_service),
    .packet_valid       (packet_valid),
    .packet_queue       (packet_queue),
    .packet_head        (packet_head),
    .packet_length      (packet_length),
    .packet_cells       (packet_cells),
    .lookup_valid       (lookup_valid),
    .lookup_stall       (lookup_stall),
    .lookup_queue       (lookup_queue),
    .lookup_nonempty    (lookup_nonempty),
    .lookup_head        (lookup_head),
    .lookup_cells       (lookup_cells),
    .link_ren           (packet_ren),
    .link_raddr         (packet_raddr),
    .link_rdata         (packet_rdata),
    .link_wen           (packet_wen),
    .link_waddr         (packet_waddr),
    .link_wdata         (packet_wdata),
    .link_wmask         (packet_wmask),
    .inject_armed       (inject_packet_armed),
    .inject_mask        (inject_packet_mask),
    .inject_used        (inject_packet_used),
    .qstat_nonempty     (qstat_nonempty),
    .queue_packets      (queue_packets),
    .empty_request      (empty_request),
    .link_corrected     (packet_corrected),
    .link_uncorrectable (packet_uncorrectable),
    .packets_lost       (packets_lost)
  );

  // walk arbiter
  qm_walk_arbiter #(
    .REQUEST_PLACES (REQUEST_PLACES)
  ) u_walk_arbiter (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .in_service       (in_service),
    .port_enable      (port_enable),
    .lane_open        (lane_open),
    .lane_open_next   (lane_open_next),
    .link_bad         (link_bad),
    .busy             (busy),
    .sendable         (sendable),
    .first_pending    (first_pending),
    .wait_cycles      (wait_cycles),
    .current_last     (current_last),
    .places_waiting   (places_waiting),
    .ending_soon      (ending_soon),
    .held             (held),
    .lookup_valid     (lookup_valid),
    .lookup_stall     (lookup_stall),
    .lookup_port      (lookup_port),
    .lookup_nonempty  (lookup_nonempty),
    .lookup_cells     (lookup_cells),
    .next_valid       (next_valid),
    .next_port        (next_port),
    .waiting          (waiting),
    .grant            (grant),
    .grant_valid      (grant_valid),
    .grant_fresh      (grant_fresh),
    .stall_next       (stall_next),
    .hole             (hole),
    .qstat_port_ready (qstat_port_ready)
  );

  // dequeue engines
  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : g_engine
    logic granted;
    logic fresh_load;
    logic packet_load;

    assign granted = grant_valid && grant[p] && lane_open;
    assign fresh_load = granted && grant_fresh && lookup_pops && lookup_nonempty
                     && (lookup_cells != CELLS_PER_PACKET_W'(1));
    assign packet_load = lookup_pops && !grant_fresh && lookup_nonempty && (lookup_port == PORT_W'(p));

    qm_dequeue_engine #(
      .REQUEST_PLACES (REQUEST_PLACES)
    ) u_engine (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .in_service     (in_service),
      .lane_open      (lane_open),
      .granted        (granted),
      .grant_held     (grant_valid && grant[p]),
      .link_pending   (link_pending[p]),
      .link_next      (link_next),
      .link_bad       (link_bad),
      .fresh_load     (fresh_load),
      .fresh_cells    (lookup_cells),
      .fresh_class    (lookup_class),
      .packet_load    (packet_load),
      .packet_head    (lookup_head),
      .packet_cells   (lookup_cells),
      .packet_class   (lookup_class),
      .busy           (busy[p]),
      .sendable       (sendable[p]),
      .first_pending  (first_pending[p]),
      .current_cell   (current_cell[p]),
      .current_class  (current_class[p]),
      .current_start  (current_start[p]),
      .current_last   (current_last[p]),
      .wait_cycles    (wait_cycles[p]),
      .places_waiting (places_waiting[p]),
      .ending_soon    (ending_soon[p]),
      .held           (held[p]),
      .cells_lost     (engine_cells_lost[p])
    );
  end

  always_comb begin
    cells_lost = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      cells_lost |= engine_cells_lost[p];
  end

  // cell walk and dequeue lane
  qm_walk_path u_walk_path (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .in_service      (in_service),
    .port_enable     (port_enable),
    .grant           (grant),
    .grant_valid     (grant_valid),
    .grant_fresh     (grant_fresh),
    .lane_open       (lane_open),
    .lane_open_next  (lane_open_next),
    .sendable        (sendable),
    .current_cell    (current_cell),
    .current_class   (current_class),
    .current_start   (current_start),
    .current_last    (current_last),
    .lookup_pops     (lookup_pops),
    .lookup_nonempty (lookup_nonempty),
    .lookup_port     (lookup_port),
    .lookup_class    (lookup_class),
    .lookup_head     (lookup_head),
    .lookup_cells    (lookup_cells),
    .walk_ren        (walk_ren),
    .walk_raddr      (walk_raddr),
    .walk_rdata      (walk_rdata),
    .link_pending    (link_pending),
    .link_next       (link_next),
    .link_bad        (link_bad),
    .link_corrected  (walk_corrected),
    .deq_valid       (deq_valid),
    .deq_ready       (deq_ready),
    .deq_port        (deq_port),
    .deq_class       (deq_class),
    .deq_cell        (deq_cell),
    .deq_start       (deq_start),
    .deq_end         (deq_end),
    .deq_error       (deq_error)
  );

  // slice registers
  qm_slice_regs #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_regs (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .walk_corrected       (walk_corrected),
    .walk_uncorrectable   (link_bad),
    .alloc_corrected      (alloc_corrected),
    .alloc_uncorrectable  (alloc_uncorrectable),
    .packet_corrected     (packet_corrected),
    .packet_uncorrectable (packet_uncorrectable),
    .empty_request        (empty_request),
    .dropped_cell         (drop_valid),
    .cells_lost           (cells_lost),
    .packets_lost         (packets_lost),
    .free_cells           (free_cells),
    .queue_packets        (queue_packets),
    .in_service           (in_service),
    .bist_mode            (bist_mode),
    .bist_done            (bist_done),
    .inject_cell_armed    (inject_cell_armed),
    .inject_cell_mask     (inject_cell_mask),
    .inject_cell_used     (inject_cell_used),
    .inject_packet_armed  (inject_packet_armed),
    .inject_packet_mask   (inject_packet_mask),
    .inject_packet_used   (inject_packet_used)
  );

  // March C- sequencer
  qm_bist_seq u_bist_seq (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_ren    (bist_ren),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  // allocation copy of the cell links
  qm_link_ram u_ram_alloc0 (
    .clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode),
    .ren (alloc_ren), .raddr (alloc_raddr), .rdata (alloc_rdata[0]),
    .wen (cell_wen[0]), .waddr (cell_waddr[0]), .wdata (cell_wdata[0]), .wmask (cell_wmask[0]),
    .bist_mode (bist_mode), .bist_ren (bist_ren), .bist_wen (bist_wen), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (bist_fail[0]), .bist_fail_addr (macro_fail_addr[0])
  );

  qm_link_ram u_ram_alloc1 (
    .clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode),
    .ren (alloc_ren), .raddr (alloc_raddr), .rdata (alloc_rdata[1]),
    .wen (cell_wen[1]), .waddr (cell_waddr[1]), .wdata (cell_wdata[1]), .wmask (cell_wmask[1]),
    .bist_mode (bist_mode), .bist_ren (bist_ren), .bist_wen (bist_wen), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (bist_fail[1]), .bist_fail_addr (macro_fail_addr[1])
  );

  // packet links
  qm_link_ram u_ram_pkt0 (
    .clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode),
    .ren (packet_ren), .raddr (packet_raddr), .rdata (packet_rdata[0]),
    .wen (packet_wen[0]), .waddr (packet_waddr), .wdata (packet_wdata), .wmask (packet_wmask),
    .bist_mode (bist_mode), .bist_ren (bist_ren), .bist_wen (bist_wen), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (bist_fail[2]), .bist_fail_addr (macro_fail_addr[2])
  );

  qm_link_ram u_ram_pkt1 (
    .clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode),
    .ren (packet_ren), .raddr (packet_raddr), .rdata (packet_rdata[1]),
    .wen (packet_wen[1]), .waddr (packet_waddr), .wdata (packet_wdata), .wmask (packet_wmask),
    .bist_mode (bist_mode), .bist_ren (bist_ren), .bist_wen (bist_wen), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (bist_fail[3]), .bist_fail_addr (macro_fail_addr[3])
  );

  qm_link_ram u_ram_pkt2 (
    .clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode),
    .ren (packet_ren), .raddr (packet_raddr), .rdata (packet_rdata[2]),
    .wen (packet_wen[2]), .waddr (packet_waddr), .wdata (packet_wdata), .wmask (packet_wmask),
    .bist_mode (bist_mode), .bist_ren (bist_ren), .bist_wen (bist_wen), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (bist_fail[4]), .bist_fail_addr (macro_fail_addr[4])
  );

  qm_link_ram u_ram_pkt3 (
    .clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode),
    .ren (packet_ren), .raddr (packet_raddr), .rdata (packet_rdata[3]),
    .wen (packet_wen[3]), .waddr (packet_waddr), .wdata (packet_wdata), .wmask (packet_wmask),
    .bist_mode (bist_mode), .bist_ren (bist_ren), .bist_wen (bist_wen), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (bist_fail[5]), .bist_fail_addr (macro_fail_addr[5])
  );

  // walk copy of the cell links
  qm_link_ram u_ram_walk0 (
    .clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode),
    .ren (walk_ren), .raddr (walk_raddr), .rdata (walk_rdata[0]),
    .wen (cell_wen[0]), .waddr (cell_waddr[0]), .wdata (cell_wdata[0]), .wmask (cell_wmask[0]),
    .bist_mode (bist_mode), .bist_ren (bist_ren), .bist_wen (bist_wen), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (bist_fail[6]), .bist_fail_addr (macro_fail_addr[6])
  );

  qm_link_ram u_ram_walk1 (
    .clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode),
    .ren (walk_ren), .raddr (walk_raddr), .rdata (walk_rdata[1]),
    .wen (cell_wen[1]), .waddr (cell_waddr[1]), .wdata (cell_wdata[1]), .wmask (cell_wmask[1]),
    .bist_mode (bist_mode), .bist_ren (bist_ren), .bist_wen (bist_wen), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (bist_fail[7]), .bist_fail_addr (macro_fail_addr[7])
  );

  // show the selected macro's first failing address
  always_ff @(posedge core_clk) begin
    bist_fail_addr <= macro_fail_addr[bist_select];
  end

  // a fresh grant always finds the lane open
  always_ff @(posedge core_clk) begin
    if (in_service)
      fresh_grant_open: assert (!(grant_valid && grant_fresh && lookup_pops && !lane_open));
  end

endmodule
