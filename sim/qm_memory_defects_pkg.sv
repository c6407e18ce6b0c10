// Link memory defects
package qm_memory_defects_pkg;

  localparam int STUCK_BITS = 2;

  // Stuck-at bits, each planted in every link macro while its flag is set
  bit         stuck_planted [STUCK_BITS] = '{default: 1'b0};
  logic [6:0] stuck_word [STUCK_BITS] = '{default: 7'd0};
  logic [5:0] stuck_bit [STUCK_BITS] = '{default: 6'd0};
  logic       stuck_value [STUCK_BITS] = '{default: 1'b0};

endpackage
