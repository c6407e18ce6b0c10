// Cell walk and dequeue lane
module qm_walk_path
  import qm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  in_service,
  input  logic                                  port_enable,

  input  logic [PORTS_PER_SLICE-1:0]            grant,
  input  logic                                  grant_valid,
  input  logic                                  grant_fresh,
  output logic                                  lane_open,
  output logic                                  lane_open_next,

  input  logic [PORTS_PER_SLICE-1:0]            sendable,
  input  logic [PORTS_PER_SLICE-1:0][CELL_W-1:0] current_cell,
  input  logic [PORTS_PER_SLICE-1:0][CLASS_W-1:0] current_class,
  input  logic [PORTS_PER_SLICE-1:0]            current_start,
  input  logic [PORTS_PER_SLICE-1:0]            current_last,

  input  logic                                  lookup_pops,
  input  logic                                  lookup_nonempty,
  input  logic [PORT_W-1:0]                     lookup_port,
  input  logic [CLASS_W-1:0]                    lookup_class,
  input  logic [CELL_W-1:0]                     lookup_head,
  input  logic [CELLS_PER_PACKET_W-1:0]         lookup_cells,

  output logic                                  walk_ren,
  output logic [6:0]                            walk_raddr,
  input  logic [1:0][63:0]                      walk_rdata,

  output logic [PORTS_PER_SLICE-1:0]            link_pending,
  output logic [CELL_W-1:0]                     link_next,
  output logic                                  link_bad,
  output logic                                  link_corrected,

  output logic                                  deq_valid,
  input  logic                                  deq_ready,
  output logic [PORT_W-1:0]                     deq_port,
  output logic [CLASS_W-1:0]                    deq_class,
  output logic [CELL_W-1:0]                     deq_cell,
  output logic                                  deq_start,
  output logic                                  deq_end,
  output logic                                  deq_error
);

  localparam int OUT_W = PORT_W + CLASS_W + CELL_W + 3;

  logic                   sent_valid_q;
  logic [CELL_W-1:0]      sent_cell_q;
  logic [PORT_W-1:0]      sent_port_q;
  logic [CLASS_W-1:0]     sent_class_q;
  logic                   sent_start_q;
  logic                   sent_last_q;

  logic [15:0]            link_word;
  logic [CELL_LINK_DATA_W-1:0] link_data;
  logic                   link_fixed;
  logic                   link_broken;
  logic                   link_follows;
  logic                   chained;

  logic [CELL_W-1:0]      engine_cell;
  logic [CLASS_W-1:0]     engine_class;
  logic                   engine_start;
  logic                   engine_last;
  logic                   engine_busy;
  logic [PORT_W-1:0]      engine_port;
  logic [CELL_W-1:0]      early_cell;
  logic [CELL_W-1:0]      walk_cell;
  logic                   send;
  logic                   has_cell;

  logic [3:0]             out_valid_q;
  logic [OUT_W-1:0]       out_entry_q [4];
  logic                   out_take;
  logic [3:0]             out_after_take;
  logic [3:0]             out_free_slot;
  logic [OUT_W-1:0]       out_push;
  logic [2:0]             out_count_next;
  logic                   lane_open_q;
  logic                   entry_error;

  // read the link of the cell sent last cycle
  assign link_word = walk_rdata[sent_cell_q[CELL_W-1]][16 * sent_cell_q[1:0] +: 16];

  qm_secded_cell_dec u_link_decoder (
    .codeword      (link_word),
    .data          (link_data),
    .corrected     (link_fixed),
    .uncorrectable (link_broken)
  );

  assign link_follows = sent_valid_q && !sent_last_q;
  assign link_next = link_data[CELL_W-1:0];
  assign link_bad = link_follows && link_broken;
  assign link_corrected = link_follows && link_fixed;

  always_comb begin
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      link_pending[p] = link_follows && (sent_port_q == PORT_W'(p));
  end

  // pick the granted engine's cell from registers
  always_comb begin
    engine_cell = '0;
    engine_class = '0;
    engine_start = 1'b0;
    engine_last = 1'b0;
    engine_busy = 1'b0;
    engine_port = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++) begin
      if (grant[p]) begin
        engine_cell |= current_cell[p];
        engine_class |= current_class[p];
        engine_start |= current_start[p];
        engine_last |= current_last[p];
        engine_busy |= sendable[p];
        engine_port |= PORT_W'(p);
      end
    end
  end

  assign early_cell = grant_fresh ? lookup_head : engine_cell;

  // A chained grant takes its cell from the read data. Only this mux and the
  // collar sit between the decoder and the macro address pins.
  assign chained = link_follows && grant[sent_port_q];
  assign walk_cell = chained ? link_next : early_cell;
  assign walk_raddr = walk_cell[8:2];
  assign walk_ren = grant_valid && lane_open_q;

  // send the granted cell
  assign has_cell = grant_fresh ? (lookup_pops && lookup_nonempty) : engine_busy;
  assign send = grant_valid && lane_open_q && has_cell && !(chained && link_broken);

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      sent_valid_q <= 1'b0;
    else
      sent_valid_q <= send;
  end

  always_ff @(posedge clk) begin
    sent_cell_q <= walk_cell;
    sent_port_q <= grant_fresh ? lookup_port : engine_port;
    sent_class_q <= grant_fresh ? lookup_class : engine_class;
    sent_start_q <= grant_fresh || engine_start;
    sent_last_q <= grant_fresh ? (lookup_cells == CELLS_PER_PACKET_W'(1)) : engine_last;
  end

  // close a packet at a bad link
  assign out_push = {sent_port_q, sent_class_q, sent_cell_q, sent_start_q,
                     sent_last_q || link_bad, link_bad};

  // hold cells for the lane in a four-entry queue
  assign out_take = deq_valid && deq_ready;
  assign out_after_take = out_take ? (out_valid_q >> 1) : out_valid_q;
  assign out_free_slot = ~out_after_take & {out_after_take[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n || !in_service)
      out_valid_q <= '0;
    else if (sent_valid_q)
      out_valid_q <= {out_after_take[2:0], 1'b1};
    else
      out_valid_q <= out_after_take;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (sent_valid_q && out_free_slot[i])
        out_entry_q[i] <= out_push;
      else if (out_take && (i < 3))
        out_entry_q[i] <= out_entry_q[(i + 1) % 4];
    end
  end

  // The lane can take a grant while at most two cells wait, counted without
  // this cycle's take, since the cell in the send stage and the granted one
  // may both still land. Leaving deq_ready out keeps the input pin off the
  // arbiter's path, at the cost of a fourth entry.
  assign out_count_next = 3'(out_valid_q[0]) + 3'(out_valid_q[1]) + 3'(out_valid_q[2]) + 3'(out_valid_q[3])
                        + 3'(sent_valid_q);
  assign lane_open_next = (out_count_next <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_open_q <= 1'b1;
    else
      lane_open_q <= lane_open_next;
  end

  assign lane_open = lane_open_q;

  assign deq_valid = out_valid_q[0] && port_enable;
  assign {deq_port, deq_class, deq_cell, deq_start, deq_end, entry_error} = out_entry_q[0];

  // The error flag is low without a valid cell, so that it is never unknown
  // after reset.
  assign deq_error = entry_error && deq_valid;

  // the lane never overflows
  always_ff @(posedge clk) begin
    if (rst_n && in_service)
      lane_overflow: assert (!(sent_valid_q && out_after_take[3]));
  end

endmodule
