// Packet link SEC-DED decoder
module qm_secded_pkt_dec (
  input  logic [29:0] codeword,
  output logic [23:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Hamming groups over the data bits
  localparam logic [23:0] GROUP0 = 24'hAAAD5B;
  localparam logic [23:0] GROUP1 = 24'h33366D;
  localparam logic [23:0] GROUP2 = 24'hC3C78E;
  localparam logic [23:0] GROUP3 = 24'hFC07F0;
  localparam logic [23:0] GROUP4 = 24'hFFF800;

  // Hamming position of each data bit
  localparam logic [23:0][4:0] POSITION = {
    5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23, 5'd22,
    5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13,
    5'd12, 5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3
  };

  logic [23:0] stored_data;
  logic [4:0]  check;
  logic [4:0]  syndrome;
  logic        parity_error;
  logic        unused_position;
  logic [23:0] flip;

  // undo the stored inversion
  assign stored_data = codeword[23:0];
  assign check = codeword[28:24] ^ 5'b00011;

  // syndrome trees
  assign syndrome[0] = check[0] ^ (^(stored_data & GROUP0));
  assign syndrome[1] = check[1] ^ (^(stored_data & GROUP1));
  assign syndrome[2] = check[2] ^ (^(stored_data & GROUP2));
  assign syndrome[3] = check[3] ^ (^(stored_data & GROUP3));
  assign syndrome[4] = check[4] ^ (^(stored_data & GROUP4));

  // overall parity, where the two inverted bits cancel
  assign parity_error = ^codeword;

  // The flip leaves out the parity error to keep the link loop shallow, so the
  // data is only meaningful while uncorrectable is low.
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip[i] = (syndrome == POSITION[i]);
    end
  end

  assign data = stored_data ^ flip;

  // Positions 30 and 31 were cut from the shortened code, so a syndrome there
  // with odd parity is a detected triple error.
  assign unused_position = &syndrome[4:1];

  // classify the error
  assign corrected = parity_error && !unused_position;
  assign uncorrectable = parity_error ? unused_position : (syndrome != 5'd0);

endmodule
