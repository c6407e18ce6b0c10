// Register ring master
module qm_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [63:0] ring_out_data
);

  import qm_bench_pkg::*;

  // settings
  int out_ready_percent = 100;
  int gap_percent = 0;
  int timeout_cycles = 4000;
  logic [5:0] node_id = 6'd0;

  // flits
  logic [63:0] outgoing[$];
  logic [63:0] passing[$];
  logic [63:0] responses[$];
  bit abandoned;
  bit awaiting;

  // passing flits that had left when each response left
  longint passed_total = 0;
  longint passed_at_response[$];
  longint last_response_passed;

  // time at which each response left on ring_out_
  realtime response_times[$];
  realtime last_response_time;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_out_ready = 0;
    abandoned = 0;
    awaiting = 0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin

      // Lose every flit inside the node and abandon the request in progress
      if (awaiting)
        abandoned = 1;
      outgoing.delete();
      passing.delete();
      responses.delete();
      passed_at_response.delete();
      response_times.delete();
      ring_in_valid <= 0;
      ring_out_ready <= 0;
    end else begin

      // Retire a flit taken
      if (ring_in_valid && ring_in_ready)
        void'(outgoing.pop_front());

      // Sort a flit leaving the node
      if (ring_out_valid && ring_out_ready) begin
        if (passing.size() > 0 && ring_out_data == passing[0]) begin
          void'(passing.pop_front());
          passed_total++;
        end else if (ring_out_data[63] && ring_out_data[60:55] == node_id) begin
          responses.push_back(ring_out_data);
          passed_at_response.push_back(passed_total);
          response_times.push_back($realtime);
        end else
          board.fail($sformatf("ring gave flit %016h, expected %016h", ring_out_data,
                               passing.size() > 0 ? passing[0] : 64'h0));
      end

      // Offer the next flit
      if (!(ring_in_valid && !ring_in_ready)) begin
        bit offer;
        offer = outgoing.size() > 0 && $urandom_range(99) >= gap_percent;
        if (offer)
          ring_in_data <= outgoing[0];
        ring_in_valid <= offer;
      end
      ring_out_ready <= $urandom_range(99) < out_ready_percent;
    end
  end

  // Send a flit for another node, which must pass unchanged
  function automatic void send_passing(logic [63:0] flit);
    outgoing.push_back(flit);
    passing.push_back(flit);
  endfunction

  // Run one register access and wait for its response
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit lost);
    logic [63:0] flit;
    logic [63:0] response;
    int waited;
    flit = {1'b0, write, 1'b0, node_id, address, 11'd0, wdata};
    abandoned = 0;
    lost = 0;
    error = 0;
    rdata = '0;
    outgoing.push_back(flit);
    awaiting = 1;
    waited = 0;
    while (responses.size() == 0 && !abandoned && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    awaiting = 0;
    if (responses.size() == 0) begin
      lost = 1;
      if (!abandoned)
        board.fail($sformatf("ring access to %03h got no response in %0d ring cycles", address, timeout_cycles));
      return;
    end
    response = responses.pop_front();
    last_response_passed = passed_at_response.pop_front();
    last_response_time = response_times.pop_front();
    if (response[62] != write || response[54:43] != address)
      board.fail($sformatf("ring response %016h does not match request %016h", response, flit));
    rdata = response[31:0];
    error = response[61];
    if (write && !error && rdata != wdata)
      board.fail($sformatf("ring write response data %08h, expected %08h", rdata, wdata));
  endtask

endmodule
