// Test access port
module qm_tap #(
  parameter logic [31:0] IDCODE = 32'h0A51_D0C1
) (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        bist_start_level,
  output logic [5:0]  bist_select,
  input  logic        bist_done,
  input  logic [63:0] bist_fail,
  input  logic        bist_addr_valid,
  input  logic [6:0]  bist_fail_addr
);

  // controller states
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  // instructions
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'h1;
  localparam logic [3:0] INSTRUCTION_BIST_START = 4'h2;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'h3;
  localparam logic [3:0] INSTRUCTION_BIST_SELECT = 4'h4;
  localparam logic [3:0] INSTRUCTION_BIST_ADDR = 4'h5;
  localparam logic [3:0] IR_CAPTURE_VALUE = 4'b0101;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  instruction_q;
  logic [3:0]  ir_shift_q;
  logic [65:0] dr_shift_q;
  logic [65:0] dr_capture;
  logic [65:0] dr_shifted;
  logic        start_level_q;
  logic [5:0]  select_q;
  logic        tdo_q;
  logic        done;
  logic [63:0] fail_seen;
  logic        addr_valid_seen;
  logic [6:0]  fail_addr_seen;

  // Advance the controller on tap_tms
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Capture and shift the instruction register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE_VALUE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck) begin
    if (!rst_n || state_q == TEST_LOGIC_RESET) begin
      instruction_q <= INSTRUCTION_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  // Synchronize done and qualify the static results with it
  qm_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d(bist_done),
    .q(done)
  );

  assign fail_seen = bist_fail & {64{done}};
  assign addr_valid_seen = bist_addr_valid & done;
  assign fail_addr_seen = bist_fail_addr & {7{done}};

  // Select the data register to capture. Bit 0 of the identification code
  // is forced to one whatever the parameter holds.
  always_comb begin
    case (instruction_q)
      INSTRUCTION_IDCODE:      dr_capture = {34'd0, IDCODE[31:1], 1'b1};
      INSTRUCTION_BIST_START:  dr_capture = {65'd0, start_level_q};
      INSTRUCTION_BIST_STATUS: dr_capture = {fail_seen, |fail_seen, done};
      INSTRUCTION_BIST_SELECT: dr_capture = {60'd0, select_q};
      INSTRUCTION_BIST_ADDR:   dr_capture = {58'd0, addr_valid_seen, fail_addr_seen};
      default:                 dr_capture = '0;
    endcase
  end

  // Enter tap_tdi at the top bit of the selected register
  always_comb begin
    dr_shifted = {1'b0, dr_shift_q[65:1]};
    case (instruction_q)
      INSTRUCTION_IDCODE:      dr_shifted[31] = tap_tdi;
      INSTRUCTION_BIST_START:  dr_shifted[0] = tap_tdi;
      INSTRUCTION_BIST_STATUS: dr_shifted[65] = tap_tdi;
      INSTRUCTION_BIST_SELECT: dr_shifted[5] = tap_tdi;
      INSTRUCTION_BIST_ADDR:   dr_shifted[7] = tap_tdi;
      default:                 dr_shifted[0] = tap_tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // Update the BIST controls on the falling edge
  always_ff @(negedge tck) begin
    if (!rst_n || state_q == TEST_LOGIC_RESET) begin
      start_level_q <= 1'b0;
      select_q <= '0;
    end else if (state_q == UPDATE_DR) begin
      if (instruction_q == INSTRUCTION_BIST_START) begin
        start_level_q <= dr_shift_q[0];
      end
      if (instruction_q == INSTRUCTION_BIST_SELECT) begin
        select_q <= dr_shift_q[5:0];
      end
    end
  end

  assign bist_start_level = start_level_q;
  assign bist_select = select_q;

  // Drive tap_tdo from the falling edge
  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end
  end

  assign tap_tdo = tdo_q;

endmodule
