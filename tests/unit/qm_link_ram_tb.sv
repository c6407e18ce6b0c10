// Link memory wrapper unit testbench
module qm_link_ram_tb;

  localparam int RANDOM_CYCLES = 4000;
  localparam int SCAN_CYCLES = 1000;
  localparam int BIST_CYCLES = 770;
  localparam int BIST_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 20;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;

  logic        ren = 1'b0;
  logic [6:0]  raddr = 7'd0;
  logic [63:0] rdata;
  logic        wen = 1'b0;
  logic [6:0]  waddr = 7'd0;
  logic [63:0] wdata = 64'd0;
  logic [63:0] wmask = 64'd0;

  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [6:0]  bist_fail_addr;

  logic        sequencer_ren;
  logic        sequencer_wen;
  logic [6:0]  sequencer_addr;
  logic        sequencer_wdata;
  logic        sequencer_check;
  logic        sequencer_expect;
  logic        sequencer_clear;

  logic        noise_ren = 1'b0;
  logic        noise_wen = 1'b0;
  logic [6:0]  noise_addr = 7'd0;
  logic        noise_wdata = 1'b0;

  logic        collar_ren;
  logic        collar_wen;
  logic [6:0]  collar_addr;
  logic        collar_wdata;

  logic [63:0] reference [128];
  logic [63:0] expected_rdata;
  bit          rdata_known = 1'b0;

  bit          defect_active = 1'b0;
  int          defect_word = 77;
  int          defect_bit = 41;
  int          defect_value = 0;
  bit          defect_pair_active = 1'b0;

  bit          scan_check_active = 1'b0;
  logic [15:0] test_model;
  int          test_known = 0;
  int          scan_reads_checked = 0;

  int passed = 0;
  int failed = 0;

  always begin
    clk = 1'b0;
    #5;
    clk = 1'b1;
    #5;
  end

  qm_bist_seq u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_ren    (sequencer_ren),
    .bist_wen    (sequencer_wen),
    .bist_addr   (sequencer_addr),
    .bist_wdata  (sequencer_wdata),
    .bist_check  (sequencer_check),
    .bist_expect (sequencer_expect),
    .bist_clear  (sequencer_clear)
  );

  // Drive noise on the BIST leg outside BIST, to show that the collar ignores it.
  assign collar_ren = bist_mode ? sequencer_ren : noise_ren;
  assign collar_wen = bist_mode ? sequencer_wen : noise_wen;
  assign collar_addr = bist_mode ? sequencer_addr : noise_addr;
  assign collar_wdata = bist_mode ? sequencer_wdata : noise_wdata;

  qm_link_ram dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .ren            (ren),
    .raddr          (raddr),
    .rdata          (rdata),
    .wen            (wen),
    .waddr          (waddr),
    .wdata          (wdata),
    .wmask          (wmask),
    .bist_mode      (bist_mode),
    .bist_ren       (collar_ren),
    .bist_wen       (collar_wen),
    .bist_addr      (collar_addr),
    .bist_wdata     (collar_wdata),
    .bist_check     (sequencer_check),
    .bist_expect    (sequencer_expect),
    .bist_clear     (sequencer_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // Plant the stuck bits after each mid-cycle write and before the next read edge.
  always @(negedge clk) begin
    #2;
    if (defect_active) begin
      dut.u_macro.memory[defect_word][defect_bit] = defect_value[0];
    end
    if (defect_pair_active) begin
      dut.u_macro.memory[10][60] = 1'b1;
      dut.u_macro.memory[100][3] = 1'b1;
    end
  end

  // Track the test register from the collar outputs
  // The register shifts in the collar's read enable and address at every
  // rising edge, so in scan mode lane k of the read data must be its last
  // value rotated left by 4k bits, whichever leg the collar selects.
  always @(posedge clk) begin
    if (scan_check_active) begin
      test_model <= {test_model[7:0], bist_mode ? collar_ren : ren, bist_mode ? collar_addr : raddr};
      test_known <= test_known + 1;
    end else begin
      test_known <= 0;
    end
  end

  always @(negedge clk) begin
    if (scan_check_active && scan_mode && test_known >= 2) begin
      logic [63:0] expected;
      for (int k = 0; k < 4; k++)
        expected[16 * k +: 16] = (test_model << (4 * k)) | (test_model >> ((16 - 4 * k) % 16));
      record(rdata === expected, $sformatf("scan mode: rdata %016h, expected %016h from test register %04h",
                                           rdata, expected, test_model));
      scan_reads_checked++;
    end
  end

  // count one check
  task automatic record(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // advance to just after the next rising edge
  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  // check last cycle's read, then present this cycle's access
  // Outside scan mode the read data is the macro's.
  task automatic access(input logic read, input logic [6:0] read_address, input logic write,
                        input logic [6:0] write_address, input logic [63:0] data,
                        input logic [63:0] mask, input logic scan = 1'b0);
    if (rdata_known && !scan_mode) begin
      record(rdata === expected_rdata,
             $sformatf("rdata %016h, expected %016h", rdata, expected_rdata));
    end
    scan_mode = scan;
    ren = read;
    raddr = read_address;
    wen = write;
    waddr = write_address;
    wdata = data;
    wmask = mask;
    noise_ren = 1'($urandom());
    noise_wen = 1'($urandom());
    noise_addr = 7'($urandom());
    noise_wdata = 1'($urandom());
    if (read) begin
      expected_rdata = reference[read_address];
      rdata_known = 1'b1;
    end
    if (write) begin
      reference[write_address] = (reference[write_address] & ~mask) | (data & mask);
    end
    next_cycle();
  endtask

  // leave the port idle for one cycle
  task automatic idle;
    access(1'b0, 7'd0, 1'b0, 7'd0, 64'd0, 64'd0);
  endtask

  function automatic logic [63:0] random_word;
    return {$urandom(), $urandom()};
  endfunction

  // start BIST and wait for done
  task automatic run_bist(input bit expect_fail, input int expect_address, input string label,
                          input bit scan_toggle = 1'b0);
    int cycles;
    bist_mode = 1'b1;
    bist_start = 1'b1;
    next_cycle();
    bist_start = 1'b0;
    cycles = 1;
    record(bist_done === 1'b0, $sformatf("%s: done still high after start", label));
    while ((bist_done !== 1'b1) && (cycles < BIST_TIMEOUT)) begin
      ren = 1'($urandom());
      raddr = 7'($urandom());
      wen = 1'($urandom());
      waddr = 7'($urandom());
      wdata = random_word();
      wmask = random_word();
      if (scan_toggle) begin
        scan_mode = 1'($urandom());
      end
      next_cycle();
      cycles++;
    end
    ren = 1'b0;
    wen = 1'b0;
    scan_mode = 1'b0;
    $display("%s: done after %0d cycles, fail %b, first failing address %0d",
             label, cycles, bist_fail, bist_fail_addr);
    record(cycles == BIST_CYCLES, $sformatf("%s: took %0d cycles, expected %0d", label, cycles,
                                            BIST_CYCLES));
    record(bist_fail === expect_fail, $sformatf("%s: fail flag %b", label, bist_fail));
    if (expect_address >= 0) begin
      record(bist_fail_addr === 7'(expect_address),
             $sformatf("%s: first failing address %0d, expected %0d", label, bist_fail_addr,
                       expect_address));
    end

    // hold the result while idle
    repeat (5) next_cycle();
    record((bist_done === 1'b1) && (bist_fail === expect_fail),
           $sformatf("%s: result did not hold", label));
  endtask

  initial begin
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] mask_word;

    // read the defect location
    void'($value$plusargs("defect_word=%d", defect_word));
    void'($value$plusargs("defect_bit=%d", defect_bit));
    void'($value$plusargs("defect_value=%d", defect_value));

    // reset
    $display("reset");
    repeat (4) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    record((bist_fail === 1'b0) && (bist_done === 1'b0) && (bist_fail_addr === 7'd0),
           "BIST outputs not clear after reset");

    // fill every word
    $display("functional: fill 128 words");
    for (int a = 0; a < 128; a++) begin
      access(1'b0, 7'd0, 1'b1, 7'(a), random_word(), {64{1'b1}});
    end
    idle();

    // read and write one word in the same cycle
    $display("functional: read beside write of the same word");
    old_word = reference[5];
    new_word = ~old_word;
    access(1'b1, 7'd5, 1'b1, 7'd5, new_word, {64{1'b1}});
    record(rdata === old_word, "read in the write's cycle did not return the old word");
    access(1'b1, 7'd5, 1'b0, 7'd0, 64'd0, 64'd0);
    record(rdata === new_word, "read one cycle after the write did not return the new word");
    idle();

    // merge under a partial mask
    $display("functional: masked write");
    mask_word = 64'h0000_FFFF_0000_FFFF;
    old_word = reference[9];
    new_word = random_word();
    access(1'b0, 7'd0, 1'b1, 7'd9, new_word, mask_word);
    access(1'b1, 7'd9, 1'b0, 7'd0, 64'd0, 64'd0);
    record(rdata === ((old_word & ~mask_word) | (new_word & mask_word)),
           "masked write did not merge");
    idle();

    // hold the read data while ren is low
    $display("functional: hold without a read");
    old_word = reference[20];
    access(1'b1, 7'd20, 1'b1, 7'd20, ~old_word, {64{1'b1}});
    repeat (4) idle();
    record(rdata === old_word, "idle cycles changed the read data");

    // random traffic, crowded onto a few words half of the time
    $display("functional: %0d random cycles", RANDOM_CYCLES);
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      logic [6:0] read_address;
      logic [6:0] write_address;
      read_address = ($urandom() % 2 == 0) ? 7'($urandom() % 4) : 7'($urandom());
      write_address = ($urandom() % 2 == 0) ? 7'($urandom() % 4) : 7'($urandom());
      access(1'($urandom()), read_address, 1'($urandom()), write_address, random_word(),
             random_word());
      if (n % 1000 == 999) begin
        $display("  %0d cycles done, %0d passed, %0d failed", n + 1, passed, failed);
      end
    end
    idle();

    // Scan mode takes the read data from the test register, and the macro's
    // own data returns as soon as scan mode ends.
    $display("scan mode: %0d random cycles, in scan mode two cycles in three", SCAN_CYCLES);
    scan_check_active = 1'b1;
    for (int n = 0; n < SCAN_CYCLES; n++) begin
      access(1'($urandom()), 7'($urandom()), 1'($urandom()), 7'($urandom()), random_word(),
             random_word(), ($urandom() % 3) != 0);
    end
    idle();
    idle();
    $display("  %0d reads in scan mode checked against the test register", scan_reads_checked);
    record(scan_reads_checked > SCAN_CYCLES / 2, "scan mode: too few reads checked");
    rdata_known = 1'b0;

    // good macro
    run_bist(1'b0, 0, "BIST on a good macro");

    // The comparator takes the read data after the scan-mode leg, so BIST
    // fails while scan mode hands it the test register.
    scan_reads_checked = 0;
    run_bist(1'b1, -1, "BIST with scan mode toggling", 1'b1);
    $display("  %0d reads in scan mode checked against the test register during BIST", scan_reads_checked);
    record(scan_reads_checked > BIST_CYCLES / 4, "scan mode: too few reads checked during BIST");
    scan_check_active = 1'b0;

    // planted stuck bit
    defect_active = 1'b1;
    $display("planting bit %0d of word %0d stuck at %0d", defect_bit, defect_word, defect_value);
    run_bist(1'b1, defect_word, "BIST with a stuck bit");

    // Plant two stuck-at-1 bits. Word 10 fails first and word 100 fails last (in the
    // final up element), so a collar that kept the latest failure would report 100.
    defect_active = 1'b0;
    defect_pair_active = 1'b1;
    $display("planting bit 60 of word 10 and bit 3 of word 100 stuck at 1");
    run_bist(1'b1, 10, "BIST with two stuck bits");

    // clear on the next run
    defect_pair_active = 1'b0;
    run_bist(1'b0, 0, "BIST after the defects are removed");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "link memory unit test failed");
    end
    $finish;
  end

endmodule
