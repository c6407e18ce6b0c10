// Slice registers
module qm_slice_regs
  import qm_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,

  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [REG_ADDR_W-1:0]         reg_addr,
  input  logic [REG_DATA_W-1:0]         reg_wdata,
  output logic                          reg_ack,
  output logic [REG_DATA_W-1:0]         reg_rdata,

  input  logic                          walk_corrected,
  input  logic                          walk_uncorrectable,
  input  logic                          alloc_corrected,
  input  logic                          alloc_uncorrectable,
  input  logic                          packet_corrected,
  input  logic                          packet_uncorrectable,
  input  logic                          empty_request,
  input  logic                          dropped_cell,
  input  logic [CELLS_PER_PACKET_W-1:0] cells_lost,
  input  logic [CELL_W:0]               packets_lost,
  input  logic [CELL_W:0]               free_cells,
  input  logic [QUEUES_PER_SLICE-1:0][CELL_W:0] queue_packets,

  input  logic                          in_service,
  input  logic                          bist_mode,
  input  logic                          bist_done,

  output logic                          inject_cell_armed,
  output logic [CELL_LINK_CODE_W-1:0]   inject_cell_mask,
  input  logic                          inject_cell_used,
  output logic                          inject_packet_armed,
  output logic [PKT_LINK_CODE_W-1:0]    inject_packet_mask,
  input  logic                          inject_packet_used
);

  localparam int CLASSES = QUEUES_PER_SLICE / PORTS_PER_SLICE;

  localparam logic [7:0] SLICE_INFO = 8'h00;
  localparam logic [7:0] FREE_CELLS = 8'h01;
  localparam logic [7:0] ECC_CELL_CORR = 8'h02;
  localparam logic [7:0] ECC_CELL_UNCORR = 8'h03;
  localparam logic [7:0] ECC_PKT_CORR = 8'h04;
  localparam logic [7:0] ECC_PKT_UNCORR = 8'h05;
  localparam logic [7:0] ECC_INJECT_CELL = 8'h06;
  localparam logic [7:0] ECC_INJECT_PKT = 8'h07;
  localparam logic [7:0] EMPTY_REQUESTS = 8'h08;
  localparam logic [7:0] DROPPED_CELLS = 8'h09;
  localparam logic [7:0] STATUS = 8'h0A;
  localparam logic [7:0] LOST_CELLS = 8'h0B;
  localparam logic [7:0] QUEUE_PACKETS = 8'h40;

  logic                          request_q;
  logic                          write_q;
  logic [REG_ADDR_W-1:0]         address_q;
  logic [REG_DATA_W-1:0]         wdata_q;
  logic                          write_hit;
  logic                          clear_cell_corrected;
  logic                          clear_cell_uncorrectable;
  logic                          clear_packet_corrected;
  logic                          clear_packet_uncorrectable;
  logic                          clear_empty_requests;
  logic                          clear_dropped_cells;
  logic                          clear_lost;
  logic                          write_inject_cell;
  logic                          write_inject_packet;

  logic [1:0]                    cell_corrected_q;
  logic [1:0]                    cell_uncorrectable_q;
  logic                          packet_corrected_q;
  logic                          packet_uncorrectable_q;
  logic                          empty_request_q;
  logic                          dropped_cell_q;
  logic [CELLS_PER_PACKET_W-1:0] cells_lost_q;
  logic [CELL_W:0]               packets_lost_q;

  localparam int COUNTERS = 8;

  logic [COUNTERS-1:0]           counter_clear;
  logic [COUNTERS-1:0]           counter_step;
  logic [11:0]                   counter_amount [COUNTERS];
  logic [15:0]                   counter [COUNTERS];
  logic                          cell_mask_load;
  logic                          cell_mask_clk;
  logic                          packet_mask_load;
  logic                          packet_mask_clk;

  logic [15:0]                   cell_corrected_count;
  logic [15:0]                   cell_uncorrectable_count;
  logic [15:0]                   packet_corrected_count;
  logic [15:0]                   packet_uncorrectable_count;
  logic [15:0]                   empty_request_count;
  logic [15:0]                   dropped_cell_count;
  logic [15:0]                   lost_cell_count;
  logic [15:0]                   lost_packet_count;
  logic                          any_uncorrectable;

  logic [REG_DATA_W-1:0]         read_value;
  logic [CELL_W:0]               queue_value;

  // add to a counter that sticks at its top
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [11:0] amount);
    logic [16:0] sum;
    sum = 17'(count) + 17'(amount);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // take one request
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_q <= 1'b0;
    else
      request_q <= reg_valid;
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      write_q <= reg_write;
      address_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign write_hit = request_q && write_q;
  assign clear_cell_corrected = write_hit && (address_q == ECC_CELL_CORR);
  assign clear_cell_uncorrectable = write_hit && (address_q == ECC_CELL_UNCORR);
  assign clear_packet_corrected = write_hit && (address_q == ECC_PKT_CORR);
  assign clear_packet_uncorrectable = write_hit && (address_q == ECC_PKT_UNCORR);
  assign clear_empty_requests = write_hit && (address_q == EMPTY_REQUESTS);
  assign clear_dropped_cells = write_hit && (address_q == DROPPED_CELLS);
  assign clear_lost = write_hit && (address_q == LOST_CELLS);
  assign write_inject_cell = write_hit && (address_q == ECC_INJECT_CELL);
  assign write_inject_packet = write_hit && (address_q == ECC_INJECT_PKT);

  // register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_corrected_q <= '0;
      cell_uncorrectable_q <= '0;
      packet_corrected_q <= 1'b0;
      packet_uncorrectable_q <= 1'b0;
      empty_request_q <= 1'b0;
      dropped_cell_q <= 1'b0;
      cells_lost_q <= '0;
      packets_lost_q <= '0;
    end else begin
      cell_corrected_q <= {walk_corrected, alloc_corrected};
      cell_uncorrectable_q <= {walk_uncorrectable, alloc_uncorrectable};
      packet_corrected_q <= packet_corrected;
      packet_uncorrectable_q <= packet_uncorrectable;
      empty_request_q <= empty_request;
      dropped_cell_q <= dropped_cell;
      cells_lost_q <= cells_lost;
      packets_lost_q <= packets_lost;
    end
  end

  // event counters
  assign counter_clear = {clear_lost, clear_lost, clear_dropped_cells, clear_empty_requests,
                          clear_packet_uncorrectable, clear_packet_corrected,
                          clear_cell_uncorrectable, clear_cell_corrected};
  assign counter_step = {|packets_lost_q, |cells_lost_q, dropped_cell_q, empty_request_q,
                         packet_uncorrectable_q, packet_corrected_q,
                         |cell_uncorrectable_q, |cell_corrected_q};
  assign counter_amount[0] = 12'(cell_corrected_q[0]) + 12'(cell_corrected_q[1]);
  assign counter_amount[1] = 12'(cell_uncorrectable_q[0]) + 12'(cell_uncorrectable_q[1]);
  assign counter_amount[2] = 12'(packet_corrected_q);
  assign counter_amount[3] = 12'(packet_uncorrectable_q);
  assign counter_amount[4] = 12'(empty_request_q);
  assign counter_amount[5] = 12'(dropped_cell_q);
  assign counter_amount[6] = 12'(cells_lost_q);
  assign counter_amount[7] = 12'(packets_lost_q);

  // A write clears a counter, keeping the events of that same cycle.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [15:0] counter_q;

    assign counter[c] = counter_q;

    logic counter_load;
    logic counter_clk;

    assign counter_load = !rst_n || counter_clear[c] || counter_step[c];

    qm_clock_gate u_counter_gate (.clk (clk), .enable (counter_load), .test_enable (scan_en), .gated_clk (counter_clk));

    always_ff @(posedge counter_clk) begin
      if (!rst_n)
        counter_q <= '0;
      else
        counter_q <= saturate(counter_clear[c] ? '0 : counter[c], counter_amount[c]);
    end
  end

  assign cell_corrected_count = counter[0];
  assign cell_uncorrectable_count = counter[1];
  assign packet_corrected_count = counter[2];
  assign packet_uncorrectable_count = counter[3];
  assign empty_request_count = counter[4];
  assign dropped_cell_count = counter[5];
  assign lost_cell_count = counter[6];
  assign lost_packet_count = counter[7];

  always_ff @(posedge clk) begin
    if (!rst_n)
      any_uncorrectable <= 1'b0;
    else
      any_uncorrectable <= any_uncorrectable || (|cell_uncorrectable_q) || packet_uncorrectable_q;
  end

  // arm the injection masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_cell_armed <= 1'b0;
      inject_packet_armed <= 1'b0;
    end else begin
      if (write_inject_cell)
        inject_cell_armed <= |wdata_q[CELL_LINK_CODE_W-1:0];
      else if (inject_cell_used)
        inject_cell_armed <= 1'b0;
      if (write_inject_packet)
        inject_packet_armed <= |wdata_q[PKT_LINK_CODE_W-1:0];
      else if (inject_packet_used)
        inject_packet_armed <= 1'b0;
    end
  end

  // injection masks
  assign cell_mask_load = !rst_n || write_inject_cell;
  assign packet_mask_load = !rst_n || write_inject_packet;

  qm_clock_gate u_cell_mask_gate (.clk (clk), .enable (cell_mask_load), .test_enable (scan_en), .gated_clk (cell_mask_clk));

  always_ff @(posedge cell_mask_clk) begin
    if (!rst_n)
      inject_cell_mask <= '0;
    else
      inject_cell_mask <= wdata_q[CELL_LINK_CODE_W-1:0];
  end

  qm_clock_gate u_packet_mask_gate (.clk (clk), .enable (packet_mask_load), .test_enable (scan_en), .gated_clk (packet_mask_clk));

  always_ff @(posedge packet_mask_clk) begin
    if (!rst_n)
      inject_packet_mask <= '0;
    else
      inject_packet_mask <= wdata_q[PKT_LINK_CODE_W-1:0];
  end

  // select the read value
  always_comb begin
    queue_value = '0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++)
      if (address_q == QUEUE_PACKETS + 8'(q))
        queue_value = queue_packets[q];
  end

  always_comb begin
    read_value = '0;
    case (address_q)
      SLICE_INFO:      read_value = {16'h0, 8'(CLASSES), 8'(QUEUES_PER_SLICE)};
      FREE_CELLS:      read_value = 32'(free_cells);
      ECC_CELL_CORR:   read_value = 32'(cell_corrected_count);
      ECC_CELL_UNCORR: read_value = 32'(cell_uncorrectable_count);
      ECC_PKT_CORR:    read_value = 32'(packet_corrected_count);
      ECC_PKT_UNCORR:  read_value = 32'(packet_uncorrectable_count);
      ECC_INJECT_CELL: read_value = {inject_cell_armed, 15'h0, inject_cell_mask};
      ECC_INJECT_PKT:  read_value = {inject_packet_armed, 1'b0, inject_packet_mask};
      EMPTY_REQUESTS:  read_value = 32'(empty_request_count);
      DROPPED_CELLS:   read_value = 32'(dropped_cell_count);
      STATUS:          read_value = {28'h0, any_uncorrectable, bist_done, bist_mode, in_service};
      LOST_CELLS:      read_value = {lost_packet_count, lost_cell_count};
      default:         read_value = 32'(queue_value);
    endcase
  end

  // answer two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= request_q;
  end

  always_ff @(posedge clk) begin
    reg_rdata <= write_q ? '0 : read_value;
  end

endmodule
