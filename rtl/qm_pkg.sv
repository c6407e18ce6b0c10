// Ashland-QM shared sizes
package qm_pkg;

  // block shape
  localparam int SLICES = 8;
  localparam int PORTS_PER_SLICE = 8;
  localparam int SOURCES = 8;
  localparam int PORTS = SLICES * PORTS_PER_SLICE;

  // Queues in each slice, set after the first synthesis. Keep this the one
  // place that sets it: the top must instantiate the hardened slice without a
  // parameter override.
  localparam int SLICE_QUEUES = 32;

  // field widths
  localparam int CELL_W = 10;
  localparam int CELLS = 1 << CELL_W;
  localparam int LEN_W = 14;
  localparam int CELL_BYTES = 256;
  localparam int CELLS_PER_PACKET_W = 7;
  localparam int PORT_W = 3;
  localparam int GPORT_W = 6;
  localparam int CLASS_W = 3;
  localparam int SLICE_W = 3;
  localparam int SOURCE_W = 3;

  // link entries
  localparam int CELL_LINK_DATA_W = CELL_W + 1;
  localparam int CELL_LINK_CODE_W = 16;
  localparam int PKT_LINK_DATA_W = CELL_W + LEN_W;
  localparam int PKT_LINK_CODE_W = 30;

  // register bus
  localparam int REG_ADDR_W = 8;
  localparam int REG_DATA_W = 32;

  // cells that a packet of this length occupies
  function automatic logic [CELLS_PER_PACKET_W-1:0] cells_of_length(input logic [LEN_W-1:0] length);
    logic [LEN_W-1:0] rounded;
    rounded = length + LEN_W'(CELL_BYTES - 1);
    if (length > LEN_W'((1 << LEN_W) - CELL_BYTES))
      return CELLS_PER_PACKET_W'(64);
    return CELLS_PER_PACKET_W'(rounded >> 8);
  endfunction

endpackage
