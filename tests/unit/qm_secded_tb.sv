// SEC-DED unit testbench
module qm_secded_tb;

  localparam int PKT_RANDOM_VALUES = 3000;
  localparam int REPORT_LIMIT = 20;

  logic [10:0] cell_data;
  logic [15:0] cell_codeword;
  logic [15:0] cell_stored;
  logic [10:0] cell_decoded;
  logic        cell_corrected;
  logic        cell_uncorrectable;

  logic [23:0] pkt_data;
  logic [29:0] pkt_codeword;
  logic [29:0] pkt_stored;
  logic [23:0] pkt_decoded;
  logic        pkt_corrected;
  logic        pkt_uncorrectable;
  logic [29:0] pkt_recoded;

  int passed = 0;
  int failed = 0;

  qm_secded_cell_enc u_cell_enc (
    .data     (cell_data),
    .codeword (cell_codeword)
  );

  qm_secded_cell_dec u_cell_dec (
    .codeword      (cell_stored),
    .data          (cell_decoded),
    .corrected     (cell_corrected),
    .uncorrectable (cell_uncorrectable)
  );

  qm_secded_pkt_enc u_pkt_enc (
    .data     (pkt_data),
    .codeword (pkt_codeword)
  );

  qm_secded_pkt_dec u_pkt_dec (
    .codeword      (pkt_stored),
    .data          (pkt_decoded),
    .corrected     (pkt_corrected),
    .uncorrectable (pkt_uncorrectable)
  );

  qm_secded_pkt_enc u_pkt_reenc (
    .data     (pkt_decoded),
    .codeword (pkt_recoded)
  );

  // count one case
  task automatic record(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // expected outcome by number of flipped bits
  function automatic bit outcome_ok(input int flips, input bit data_ok, input logic corrected,
                                    input logic uncorrectable);
    if (flips == 0) begin
      return data_ok && (corrected === 1'b0) && (uncorrectable === 1'b0);
    end
    if (flips == 1) begin
      return data_ok && (corrected === 1'b1) && (uncorrectable === 1'b0);
    end
    return (corrected === 1'b0) && (uncorrectable === 1'b1);
  endfunction

  // decode one cell word with an error mask
  task automatic check_cell(input logic [10:0] value, input logic [15:0] error, input int flips);
    cell_data = value;
    #1;
    cell_stored = cell_codeword ^ error;
    #1;
    record((cell_codeword[10:0] === value)
           && outcome_ok(flips, cell_decoded === value, cell_corrected, cell_uncorrectable),
           $sformatf("cell data %03h error %04h: decoded %03h corrected %b uncorrectable %b",
                     value, error, cell_decoded, cell_corrected, cell_uncorrectable));
  endtask

  // decode one packet word with an error mask
  task automatic check_pkt(input logic [23:0] value, input logic [29:0] error, input int flips);
    pkt_data = value;
    #1;
    pkt_stored = pkt_codeword ^ error;
    #1;
    record((pkt_codeword[23:0] === value)
           && outcome_ok(flips, pkt_decoded === value, pkt_corrected, pkt_uncorrectable),
           $sformatf("pkt data %06h error %08h: decoded %06h corrected %b uncorrectable %b",
                     value, error, pkt_decoded, pkt_corrected, pkt_uncorrectable));
  endtask

  // every error of weight 0, 1 and 2 on one cell value
  task automatic sweep_cell(input logic [10:0] value);
    check_cell(value, 16'd0, 0);
    for (int i = 0; i < 16; i++) begin
      check_cell(value, 16'd1 << i, 1);
      for (int j = i + 1; j < 16; j++) begin
        check_cell(value, (16'd1 << i) | (16'd1 << j), 2);
      end
    end
  endtask

  // every error of weight 0, 1 and 2 on one packet value
  task automatic sweep_pkt(input logic [23:0] value);
    check_pkt(value, 30'd0, 0);
    for (int i = 0; i < 30; i++) begin
      check_pkt(value, 30'd1 << i, 1);
      for (int j = i + 1; j < 30; j++) begin
        check_pkt(value, (30'd1 << i) | (30'd1 << j), 2);
      end
    end
  endtask

  // A triple error must never pass silently, and a claimed correction must name a
  // codeword within one bit of the stored word. Syndromes 30 and 31 fail that test.
  task automatic check_pkt_triple(input logic [23:0] value, input logic [29:0] error);
    pkt_data = value;
    #1;
    pkt_stored = pkt_codeword ^ error;
    #1;
    record((pkt_corrected !== pkt_uncorrectable)
           && (!pkt_corrected || ($countones(pkt_recoded ^ pkt_stored) <= 1)),
           $sformatf("pkt data %06h triple error %08h: corrected %b uncorrectable %b",
                     value, error, pkt_corrected, pkt_uncorrectable));
  endtask

  // every triple error on one packet value
  task automatic sweep_pkt_triple(input logic [23:0] value);
    for (int i = 0; i < 30; i++) begin
      for (int j = i + 1; j < 30; j++) begin
        for (int k = j + 1; k < 30; k++) begin
          check_pkt_triple(value, (30'd1 << i) | (30'd1 << j) | (30'd1 << k));
        end
      end
    end
  endtask

  // decode a raw stored word that must be rejected
  task automatic check_raw_cell(input logic [15:0] word);
    cell_stored = word;
    #1;
    record((cell_uncorrectable === 1'b1) && (cell_corrected === 1'b0),
           $sformatf("cell stored %04h not uncorrectable", word));
  endtask

  task automatic check_raw_pkt(input logic [29:0] word);
    pkt_stored = word;
    #1;
    record((pkt_uncorrectable === 1'b1) && (pkt_corrected === 1'b0),
           $sformatf("pkt stored %08h not uncorrectable", word));
  endtask

  initial begin
    int start_failed;

    // sweep every cell value
    $display("cell code: 2048 values, every error of one and two bits");
    for (int value = 0; value < 2048; value++) begin
      sweep_cell(11'(value));
      if (value % 512 == 511) begin
        $display("  cell values up to %0d done, %0d passed, %0d failed", value, passed, failed);
      end
    end

    // reject the uniform cell words
    $display("cell code: all-zero and all-one stored words");
    check_raw_cell(16'h0000);
    check_raw_cell(16'hFFFF);

    // sweep the packet corner values
    start_failed = failed;
    $display("packet code: corner values, every error of one and two bits");
    sweep_pkt(24'h000000);
    sweep_pkt(24'hFFFFFF);
    sweep_pkt(24'h555555);
    sweep_pkt(24'hAAAAAA);
    for (int i = 0; i < 24; i++) begin
      sweep_pkt(24'd1 << i);
      sweep_pkt(~(24'd1 << i));
    end
    $display("  corners done, %0d new failures", failed - start_failed);

    // sweep random packet values
    $display("packet code: %0d random values", PKT_RANDOM_VALUES);
    for (int n = 0; n < PKT_RANDOM_VALUES; n++) begin
      sweep_pkt(24'($urandom()));
      if (n % 1000 == 999) begin
        $display("  random values up to %0d done, %0d passed, %0d failed", n + 1, passed, failed);
      end
    end

    // triple errors on the corner values
    start_failed = failed;
    $display("packet code: corner values, every error of three bits");
    sweep_pkt_triple(24'h000000);
    sweep_pkt_triple(24'hFFFFFF);
    sweep_pkt_triple(24'h555555);
    sweep_pkt_triple(24'hAAAAAA);
    for (int i = 0; i < 24; i++) begin
      sweep_pkt_triple(24'd1 << i);
    end
    $display("  triple errors done, %0d new failures", failed - start_failed);

    // reject the uniform packet words
    $display("packet code: all-zero and all-one stored words");
    check_raw_pkt(30'h00000000);
    check_raw_pkt(30'h3FFFFFFF);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "SEC-DED unit test failed");
    end
    $finish;
  end

endmodule
