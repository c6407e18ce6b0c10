// Packet link SEC-DED encoder
module qm_secded_pkt_enc (
  input  logic [23:0] data,
  output logic [29:0] codeword
);

  // Hamming groups over the data bits
  localparam logic [23:0] GROUP0 = 24'hAAAD5B;
  localparam logic [23:0] GROUP1 = 24'h33366D;
  localparam logic [23:0] GROUP2 = 24'hC3C78E;
  localparam logic [23:0] GROUP3 = 24'hFC07F0;
  localparam logic [23:0] GROUP4 = 24'hFFF800;

  logic [4:0] hamming;
  logic       overall;

  // form the check bits
  assign hamming[0] = ^(data & GROUP0);
  assign hamming[1] = ^(data & GROUP1);
  assign hamming[2] = ^(data & GROUP2);
  assign hamming[3] = ^(data & GROUP3);
  assign hamming[4] = ^(data & GROUP4);
  assign overall = ^{hamming, data};

  // Store check[1:0] inverted, so that an all-zero or all-one word (as BIST
  // leaves the macros) decodes as uncorrectable instead of as a valid link.
  assign codeword = {overall, hamming[4:2], ~hamming[1:0], data};

endmodule
