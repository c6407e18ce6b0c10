// TAP driver
module qm_tap_driver (
  input  logic tck,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo
);

  // falling edge of TCK in the Update-DR of a plain DR scan
  event update_dr_fall;

  initial begin
    tap_tms = 1;
    tap_tdi = 0;
  end

  // Drive one TCK cycle and sample TDO at its rising edge
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Reset with five TMS-high cycles and go to Run-Test/Idle
  task automatic reset_by_tms();
    logic tdo;
    repeat (5)
      step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

  // Stay in Run-Test/Idle for a number of TCK cycles
  task automatic idle(input int cycles);
    logic tdo;
    repeat (cycles)
      step(0, 0, tdo);
  endtask

  // Shift a register from Run-Test/Idle and return to it
  task automatic shift(input bit instruction, input logic [127:0] data_in, input int length,
                       output logic [127:0] data_out);
    logic tdo;
    data_out = '0;

    // Walk to Shift-DR or Shift-IR
    step(1, 0, tdo);
    if (instruction)
      step(1, 0, tdo);
    step(0, 0, tdo);
    step(0, 0, tdo);

    // Shift, leaving on the last bit
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end

    // Update and idle, marking the falling edge of TCK in Update-DR
    step(1, 0, tdo);
    if (!instruction)
      fork
        begin
          @(negedge tck);
          -> update_dr_fall;
        end
      join_none
    step(0, 0, tdo);
  endtask

  // Shift a data register in two parts, resting in Pause-DR between them
  task automatic scan_dr_paused(input logic [127:0] data_in, input int length, input int split,
                                output logic [127:0] data_out);
    logic tdo;
    data_out = '0;

    // Walk to Shift-DR
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(0, 0, tdo);

    // Shift the first part, rest in Pause-DR and come back through Exit2-DR
    for (int i = 0; i < split; i++) begin
      step(i == split - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    step(0, 0, tdo);
    step(0, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);

    // Shift the rest, update and idle
    for (int i = split; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

  // Shift the instruction in two parts, resting in Pause-IR between them and again before Update-IR
  task automatic scan_ir_paused(input logic [3:0] code, input int split, output logic [3:0] captured);
    logic tdo;
    captured = '0;

    // Walk to Shift-IR
    step(1, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(0, 0, tdo);

    // Shift the first part, rest in Pause-IR and come back through Exit2-IR
    for (int i = 0; i < split; i++) begin
      step(i == split - 1, code[i], tdo);
      captured[i] = tdo;
    end
    step(0, 0, tdo);
    step(0, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);

    // Shift the rest, then pause once more and update from Exit2-IR
    for (int i = split; i < 4; i++) begin
      step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    step(0, 0, tdo);
    step(1, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

  // Pass through Capture-DR and Update-DR without shifting a bit
  task automatic empty_dr();
    logic tdo;
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(1, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] data_out;
    shift(1, 128'(code), 4, data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input logic [127:0] data_in, input int length, output logic [127:0] data_out);
    shift(0, data_in, length, data_out);
  endtask

endmodule
