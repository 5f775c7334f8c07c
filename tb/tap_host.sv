`timescale 1ns/1ps

interface tap_host (input logic tck);

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;

  realtime half_period = 50.0;
  bit check_idle = 1'b0;
  int errors = 0;

  // TMS and TDI change after the falling edge, and TDO is strobed at the next falling edge, just before it changes
  task automatic cycle(input logic tms_value, input logic tdi_value, input bit shifting, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #(half_period - 1.0);
    tdo_value = tdo;
    if (check_idle && !shifting && tdo_value !== 1'b0) begin
      errors++;
      $display("ERROR at %0.3f us: tap: tdo is %b outside Shift-IR and Shift-DR", $realtime / 1000.0, tdo_value);
    end
    @(negedge tck);
  endtask

  task automatic step(input logic tms_value);
    logic ignored;
    cycle(tms_value, 1'b0, 1'b0, ignored);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // both shifts start and end in Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < 4; index++) begin
      cycle(index == 3, code[index], 1'b1, captured[index]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  // an instruction shift that rests in Pause-IR after the given number of bits, and again before Update-IR
  task automatic shift_ir_paused(input logic [3:0] code, input int pause_after, output logic [3:0] captured);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < 4; index++) begin
      cycle(index == 3 || index == pause_after - 1, code[index], 1'b1, captured[index]);
      if (index == pause_after - 1 && index != 3) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  // Capture, Exit1 and Update with no shift in between
  task automatic scan_without_shift(input bit instruction_register);
    step(1'b1);
    if (instruction_register) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  // a data shift that rests in Pause-DR after the given number of bits
  task automatic shift_dr_paused(input int bits, input logic [63:0] data, input int pause_after, output logic [63:0] captured);
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < bits; index++) begin
      cycle(index == bits - 1 || index == pause_after - 1, data[index], 1'b1, captured[index]);
      if (index == pause_after - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_dr(input int bits, input logic [63:0] data, output logic [63:0] captured);
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < bits; index++) begin
      cycle(index == bits - 1, data[index], 1'b1, captured[index]);
    end
    step(1'b1);
    step(1'b0);
  endtask

endinterface
