// Cell link SEC-DED encoder
module qm_secded_cell_enc (
  input  logic [10:0] data,
  output logic [15:0] codeword
);

  // Hamming groups over the data bits
  localparam logic [10:0] GROUP0 = 11'h55B;
  localparam logic [10:0] GROUP1 = 11'h66D;
  localparam logic [10:0] GROUP2 = 11'h78E;
  localparam logic [10:0] GROUP3 = 11'h7F0;

  logic [3:0] hamming;
  logic       overall;

  // form the check bits
  assign hamming[0] = ^(data & GROUP0);
  assign hamming[1] = ^(data & GROUP1);
  assign hamming[2] = ^(data & GROUP2);
  assign hamming[3] = ^(data & GROUP3);
  assign overall = ^{hamming, data};

  // Store check[1:0] inverted, so that an all-zero or all-one word (as BIST
  // leaves the macros) decodes as uncorrectable instead of as a valid link.
  assign codeword = {overall, hamming[3:2], ~hamming[1:0], data};

endmodule
