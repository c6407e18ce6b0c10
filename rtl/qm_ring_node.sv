// Register ring node
module qm_ring_node #(
  parameter logic [5:0] NODE_ID = 6'd0
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [63:0] ring_out_data,
  output logic        cdc_req,
  output logic        cdc_write,
  output logic [11:0] cdc_addr,
  output logic [31:0] cdc_wdata,
  input  logic        cdc_ack,
  input  logic [31:0] cdc_rdata,
  input  logic        cdc_error
);

  // flit fields
  localparam int RESPONSE_BIT = 63;
  localparam int WRITE_BIT = 62;
  localparam int NODE_LSB = 55;
  localparam int ADDR_LSB = 43;
  localparam logic [3:0] LAST_TARGET = 4'd8;

  logic        head_valid_q;
  logic [63:0] head_q;
  logic        skid_valid_q;
  logic [63:0] skid_q;
  logic        out_valid_q;
  logic [63:0] out_q;
  logic        out_core_response_q;
  logic        req_q;
  logic        release_q;
  logic        ack;
  logic        ack_sync_rst_n;
  logic        accept;
  logic        out_free;
  logic        own_request;
  logic        target_exists;
  logic        pass_head;
  logic        reject_head;
  logic        core_response_out;
  logic        withhold;
  logic        respond;
  logic        retire_request;
  logic        pop_head;
  logic        load_out;
  logic [31:0] response_data;
  logic        response_error;
  logic [63:0] response_flit;

  // Synchronize the core acknowledge
  // A core reset clears the synchronizer, so that an acknowledge sampled
  // just before the reset is dropped and the request stays raised.
  assign ack_sync_rst_n = rst_n & core_rst_n;

  qm_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst_n(ack_sync_rst_n),
    .d(cdc_ack),
    .q(ack)
  );

  // Classify the head flit
  assign own_request = ~head_q[RESPONSE_BIT] & (head_q[NODE_LSB +: 6] == NODE_ID);
  assign target_exists = head_q[ADDR_LSB + 8 +: 4] <= LAST_TARGET;

  // Hold back a response from the core side during a core reset
  // The reset may have undone its write or changed its read data, so the
  // response is dropped at the next edge and the request raised again.
  assign core_response_out = out_valid_q & out_core_response_q;
  assign withhold = core_response_out & ~core_rst_n;

  // Choose what leaves the head this cycle
  assign out_free = ~out_valid_q | (ring_out_ready & ~withhold);
  assign pass_head = head_valid_q & ~own_request & out_free;
  assign reject_head = head_valid_q & own_request & ~target_exists & out_free;
  assign respond = req_q & ack & out_free;
  assign retire_request = release_q & ~ack & ~core_response_out;
  assign pop_head = pass_head | reject_head | retire_request;
  assign load_out = pass_head | reject_head | respond;

  // Build the response from the request
  assign response_error = ~target_exists | cdc_error;
  assign response_data = head_q[WRITE_BIT] ? head_q[31:0] : (target_exists ? cdc_rdata : 32'd0);
  assign response_flit = {1'b1, head_q[WRITE_BIT], response_error, head_q[NODE_LSB +: 6], head_q[ADDR_LSB +: 12], 11'd0, response_data};

  // Hold input flits in a head register and a skid register
  assign accept = ring_in_valid & ring_in_ready;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      if (pop_head) begin
        skid_valid_q <= 1'b0;
      end
    end else if (!head_valid_q || pop_head) begin
      head_valid_q <= accept;
    end else begin
      skid_valid_q <= accept;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (skid_valid_q) begin
      if (pop_head) begin
        head_q <= skid_q;
      end
    end else if (!head_valid_q || pop_head) begin
      if (accept) begin
        head_q <= ring_in_data;
      end
    end else if (accept) begin
      skid_q <= ring_in_data;
    end
  end

  assign ring_in_ready = rst_n & ~skid_valid_q;

  // Run one request at a time through the crossing. The head is kept until
  // the acknowledge falls and its response has left, so the request fields
  // cannot change while the core side may still sample them, and a withheld
  // response can be asked for again.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      release_q <= 1'b0;
    end else if (withhold) begin
      req_q <= 1'b1;
      release_q <= 1'b0;
    end else if (release_q) begin
      release_q <= ~retire_request;
    end else if (req_q) begin
      req_q <= ~respond;
      release_q <= respond;
    end else begin
      req_q <= head_valid_q & own_request & target_exists & ~ack;
    end
  end

  assign cdc_req = req_q;
  assign cdc_write = head_q[WRITE_BIT];
  assign cdc_addr = head_q[ADDR_LSB +: 12];
  assign cdc_wdata = head_q[31:0];

  // Drive the output register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= load_out | (out_valid_q & ~ring_out_ready & ~withhold);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pass_head) begin
      out_q <= head_q;
    end else if (load_out) begin
      out_q <= response_flit;
    end
  end

  // Mark a response from the core side
  always_ff @(posedge ring_clk) begin
    if (load_out) begin
      out_core_response_q <= respond;
    end
  end

  assign ring_out_valid = rst_n & out_valid_q & ~withhold;
  assign ring_out_data = out_q;

endmodule
