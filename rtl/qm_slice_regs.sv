// Slice registers
module qm_slice_regs
  import qm_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,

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

  // A write clears a counter, keeping the events of that same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_corrected_count <= '0;
      cell_uncorrectable_count <= '0;
      packet_corrected_count <= '0;
      packet_uncorrectable_count <= '0;
      empty_request_count <= '0;
      dropped_cell_count <= '0;
      lost_cell_count <= '0;
      lost_packet_count <= '0;
      any_uncorrectable <= 1'b0;
    end else begin
      cell_corrected_count <= saturate(clear_cell_corrected ? '0 : cell_corrected_count,
                                       12'(cell_corrected_q[0]) + 12'(cell_corrected_q[1]));
      cell_uncorrectable_count <= saturate(clear_cell_uncorrectable ? '0 : cell_uncorrectable_count,
                                           12'(cell_uncorrectable_q[0]) + 12'(cell_uncorrectable_q[1]));
      packet_corrected_count <= saturate(clear_packet_corrected ? '0 : packet_corrected_count,
                                         12'(packet_corrected_q));
      packet_uncorrectable_count <= saturate(clear_packet_uncorrectable ? '0 : packet_uncorrectable_count,
                                             12'(packet_uncorrectable_q));
      empty_request_count <= saturate(clear_empty_requests ? '0 : empty_request_count, 12'(empty_request_q));
      dropped_cell_count <= saturate(clear_dropped_cells ? '0 : dropped_cell_count, 12'(dropped_cell_q));
      lost_cell_count <= saturate(clear_lost ? '0 : lost_cell_count, 12'(cells_lost_q));
      lost_packet_count <= saturate(clear_lost ? '0 : lost_packet_count, 12'(packets_lost_q));
      any_uncorrectable <= any_uncorrectable || (|cell_uncorrectable_q) || packet_uncorrectable_q;
    end
  end

  // arm the injection masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_cell_armed <= 1'b0;
      inject_cell_mask <= '0;
      inject_packet_armed <= 1'b0;
      inject_packet_mask <= '0;
    end else begin
      if (write_inject_cell) begin
        inject_cell_mask <= wdata_q[CELL_LINK_CODE_W-1:0];
        inject_cell_armed <= |wdata_q[CELL_LINK_CODE_W-1:0];
      end else if (inject_cell_used) begin
        inject_cell_armed <= 1'b0;
      end
      if (write_inject_packet) begin
        inject_packet_mask <= wdata_q[PKT_LINK_CODE_W-1:0];
        inject_packet_armed <= |wdata_q[PKT_LINK_CODE_W-1:0];
      end else if (inject_packet_used) begin
        inject_packet_armed <= 1'b0;
      end
    end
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
