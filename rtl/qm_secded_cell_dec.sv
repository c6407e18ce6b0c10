// Cell link SEC-DED decoder
module qm_secded_cell_dec (
  input  logic [15:0] codeword,
  output logic [10:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Hamming groups over the data bits
  localparam logic [10:0] GROUP0 = 11'h55B;
  localparam logic [10:0] GROUP1 = 11'h66D;
  localparam logic [10:0] GROUP2 = 11'h78E;
  localparam logic [10:0] GROUP3 = 11'h7F0;

  // Hamming position of each data bit
  localparam logic [10:0][3:0] POSITION = {
    4'd15, 4'd14, 4'd13, 4'd12, 4'd11, 4'd10, 4'd9, 4'd7, 4'd6, 4'd5, 4'd3
  };

  logic [10:0] stored_data;
  logic [3:0]  check;
  logic [3:0]  syndrome;
  logic        parity_error;
  logic [10:0] flip;

  // undo the stored inversion
  assign stored_data = codeword[10:0];
  assign check = codeword[14:11] ^ 4'b0011;

  // syndrome trees
  assign syndrome[0] = check[0] ^ (^(stored_data & GROUP0));
  assign syndrome[1] = check[1] ^ (^(stored_data & GROUP1));
  assign syndrome[2] = check[2] ^ (^(stored_data & GROUP2));
  assign syndrome[3] = check[3] ^ (^(stored_data & GROUP3));

  // overall parity, where the two inverted bits cancel
  assign parity_error = ^codeword;

  // The flip leaves out the parity error to keep the walk loop shallow, so the
  // data is only meaningful while uncorrectable is low.
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      flip[i] = (syndrome == POSITION[i]);
    end
  end

  assign data = stored_data ^ flip;

  // classify the error
  assign corrected = parity_error;
  assign uncorrectable = !parity_error && (syndrome != 4'd0);

endmodule
