`timescale 1ns / 1ps

module tb_mbist;

  localparam int MACROS = 11;
  localparam real CLOCK_PERIOD = 9.775;
  localparam real TCK_PERIOD = 100.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic trst_n = 1'b1;

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  // clock branches as in the core
  logic request_tck;
  logic request_sync;
  logic hold;
  logic active;
  logic idle;
  logic quiet = 1'b1;
  logic ck_aon;
  logic ck_gated;
  logic ck_bist;

  assign ck_aon = clk;

  clock_gate u_cg_gated (
    .clk         (clk),
    .enable      (active),
    .test_enable (1'b0),
    .gclk        (ck_gated)
  );

  clock_gate u_cg_bist (
    .clk         (clk),
    .enable      (request_sync | ~idle),
    .test_enable (1'b0),
    .gclk        (ck_bist)
  );

  sync_2ff u_sync_request (
    .clk   (ck_aon),
    .rst_n (rst_n),
    .d     (request_tck),
    .q     (request_sync)
  );

  logic              bist_en;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [9:0]        bist_addr;
  logic              bist_data;
  logic              bist_compare;
  logic              bist_expect;
  logic              bist_clear;
  logic [MACROS-1:0] bist_fail;
  logic              done;
  logic [MACROS-1:0] result;

  mbist_ctrl #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk          (ck_bist),
    .rst_n        (rst_n),
    .request      (request_sync),
    .hold         (hold),
    .active       (active),
    .quiet        (quiet),
    .idle         (idle),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (bist_fail),
    .done         (done),
    .result       (result)
  );

  // core reset released on tck, bypassed in test mode as in the core
  logic tck_test_mode = 1'b0;
  logic rst_tck_n;

  reset_sync u_rst_tck (
    .clk       (tck),
    .rst_n     (rst_n),
    .test_mode (tck_test_mode),
    .rst_out_n (rst_tck_n)
  );

  tap_ctrl #(
    .MACROS (MACROS)
  ) u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .core_rst_n    (rst_tck_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_request (request_tck),
    .mbist_done    (done),
    .mbist_result  (result)
  );

  // the eleven macros in result order, functional ports idle
  logic [63:0] unused_rdata [0:MACROS-1];

  for (genvar m = 0; m < 2; m++) begin : g_cap
    sram_1p_1024x32 u_sram (
      .clk          (ck_aon),
      .test_mode    (1'b0),
      .men          (1'b0),
      .wen          (1'b0),
      .ren          (1'b0),
      .addr         (10'd0),
      .wdata        (32'd0),
      .wmask        (32'd0),
      .rdata        (unused_rdata[m][31:0]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[m])
    );
  end

  for (genvar m = 2; m < 6; m++) begin : g_bank
    sram_2p_1024x32 u_sram (
      .clk          (ck_gated),
      .test_mode    (1'b0),
      .ren          (1'b0),
      .raddr        (10'd0),
      .rdata        (unused_rdata[m][31:0]),
      .wen          (1'b0),
      .waddr        (10'd0),
      .wdata        (32'd0),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[m])
    );
  end

  for (genvar m = 6; m < MACROS; m++) begin : g_wide
    sram_1p_1024x64 u_sram (
      .clk          (ck_gated),
      .test_mode    (1'b0),
      .men          (1'b0),
      .wen          (1'b0),
      .ren          (1'b0),
      .addr         (10'd0),
      .wdata        (64'd0),
      .wmask        (64'd0),
      .rdata        (unused_rdata[m]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[m])
    );
  end

  int errors = 0;

  task automatic fault(input string what);
    $error("%s", what);
    errors++;
  endtask

  // the units answer a hold after a flush of some cycles
  int flush_cycles = 20;

  always @(posedge ck_aon) begin
    if (hold & quiet & ~active) begin
      fault("hold without active");
    end
  end

  initial begin
    forever begin
      @(posedge ck_aon iff hold);
      quiet <= 1'b0;
      repeat (flush_cycles) @(posedge ck_aon);
      quiet <= 1'b1;
      @(posedge ck_aon iff !hold);
    end
  end

  // nothing reaches the macros before the units are quiet
  int quiet_run = 0;
  int march_cycles = 0;
  int enable_cycles = 0;

  always @(posedge ck_aon) begin
    quiet_run <= quiet ? quiet_run + 1 : 0;
    if ((bist_clear | bist_en | bist_men) & (quiet_run < 3)) begin
      fault("memory test went ahead before the units were quiet");
    end
    if (bist_men & ~bist_en) begin
      fault("bist_men without bist_en");
    end
    if (bist_men) begin
      march_cycles <= march_cycles + 1;
    end
    if (bist_en) begin
      enable_cycles <= enable_cycles + 1;
    end
    if (!hold & (bist_en | bist_men | ~idle | active)) begin
      fault("memory test signals without hold");
    end
  end

  // test access port, driven on the falling edge and sampled before the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2.0);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift(input logic instruction_scan, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction_scan) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (tdo !== 1'b0) begin
      fault("tdo not low outside shifting");
    end
  endtask

  task automatic tap_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    tap_shift(1'b1, 4, 64'(instruction), data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      $error("%s: got 0x%0h, expected 0x%0h", what, seen, wanted);
      errors++;
    end
  endtask

  // one memory test through the test access port, polled until done
  task automatic run_test(input logic [MACROS-1:0] wanted_fail, input string what);
    logic [3:0] captured;
    logic [63:0] data_out;
    int polls;
    tap_instruction(4'b1000, captured);
    check({what, ": instruction capture"}, 64'(captured), 64'h1);
    polls = 0;
    do begin
      tap_idle(100);
      tap_data(MACROS + 1, 64'd0, data_out);
      polls++;
      if (!data_out[MACROS] && data_out[MACROS-1:0] != '0) begin
        fault({what, ": fail bits before done"});
      end
    end while (!data_out[MACROS] && polls < 40);
    check({what, ": done and fail bits"}, data_out, {1'b1, wanted_fail});
    check({what, ": march cycles"}, 64'(march_cycles), 64'd10240);
    tap_data(MACROS + 1, 64'd0, data_out);
    check({what, ": second read"}, data_out, {1'b1, wanted_fail});
    tap_instruction(4'b1111, captured);
    tap_idle(10);
    if (hold | ~idle | bist_en) begin
      fault({what, ": engine not released after the instruction was left"});
    end
  endtask

  task automatic plant(input int macro, input int address, input int bit_index, input logic value);
    case (macro)
      0: begin
        g_cap[0].u_sram.u_macro.stuck_enable = 1'b1;
        g_cap[0].u_sram.u_macro.stuck_address = address;
        g_cap[0].u_sram.u_macro.stuck_bit = bit_index;
        g_cap[0].u_sram.u_macro.stuck_value = value;
      end
      1: begin
        g_cap[1].u_sram.u_macro.stuck_enable = 1'b1;
        g_cap[1].u_sram.u_macro.stuck_address = address;
        g_cap[1].u_sram.u_macro.stuck_bit = bit_index;
        g_cap[1].u_sram.u_macro.stuck_value = value;
      end
      4: begin
        g_bank[4].u_sram.u_macro.stuck_enable = 1'b1;
        g_bank[4].u_sram.u_macro.stuck_address = address;
        g_bank[4].u_sram.u_macro.stuck_bit = bit_index;
        g_bank[4].u_sram.u_macro.stuck_value = value;
      end
      10: begin
        g_wide[10].u_sram.u_macro.stuck_enable = 1'b1;
        g_wide[10].u_sram.u_macro.stuck_address = address;
        g_wide[10].u_sram.u_macro.stuck_bit = bit_index;
        g_wide[10].u_sram.u_macro.stuck_value = value;
      end
      default: begin
        fault("no stuck-at cell planted");
      end
    endcase
  endtask

  initial begin
    #(20ms);
    $error("time out");
    $finish;
  end

  initial begin
    logic [63:0] data_out;
    logic [3:0] captured;

    #(1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(300.0);

    // identification, bypass and the instruction capture
    tap_reset();
    tap_data(32, 64'd0, data_out);
    check("IDCODE after reset", data_out, 64'h2AC0_0001);
    tap_instruction(4'b1111, captured);
    check("instruction capture", 64'(captured), 64'h1);
    tap_data(8, 64'hA5, data_out);
    check("bypass", data_out, 64'h4A);
    tap_instruction(4'b0001, captured);
    tap_data(32, 64'd0, data_out);
    check("IDCODE selected", data_out, 64'h2AC0_0001);
    tap_instruction(4'b0110, captured);
    tap_data(4, 64'hF, data_out);
    check("other code is bypass", data_out, 64'hE);
    tap_reset();
    tap_data(32, 64'd0, data_out);
    check("IDCODE after TMS reset", data_out, 64'h2AC0_0001);

    // fault-free macros pass
    march_cycles = 0;
    run_test('0, "clean");

    // stuck-at cells show in their own macro's bit, and in no other
    plant(1, 0, 31, 1'b0);
    plant(4, 1023, 5, 1'b1);
    plant(10, 517, 63, 1'b0);
    march_cycles = 0;
    flush_cycles = 200;
    run_test(MACROS'(11'b100_0001_0010), "stuck cells");

    // test reset in mid-test: the request drops and the macros are released
    tap_instruction(4'b1000, captured);
    tap_idle(400);
    if (!bist_men) begin
      fault("memory test not running before the test reset");
    end
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    repeat (12) @(posedge ck_aon);
    if (hold | ~idle | bist_en | bist_men | done) begin
      fault("memory test not ended by the test reset");
    end
    tap_reset();
    tap_data(32, 64'd0, data_out);
    check("IDCODE after test reset", data_out, 64'h2AC0_0001);

    // the next request reruns from the start
    march_cycles = 0;
    flush_cycles = 3;
    run_test(MACROS'(11'b100_0001_0010), "rerun");

    // Core reset while the test waits for the units ends it at once, and the
    // TAP keeps its instruction. A reset during the march itself would drop
    // BIST_EN next to an access, which the wrappers' assertion reports.
    flush_cycles = 2000;
    tap_instruction(4'b1000, captured);
    tap_idle(50);
    if (!hold | bist_en) begin
      fault("memory test not waiting for the units");
    end
    rst_n = 1'b0;
    #(200.0);
    if (bist_en | bist_men | hold | ~idle) begin
      fault("memory test not ended by the core reset");
    end
    rst_n = 1'b1;
    flush_cycles = 20;
    march_cycles = 0;
    tap_idle(20);
    run_test(MACROS'(11'b100_0001_0010), "after core reset");

    // a Capture-DR 2 to 190 ns after the core reset falls, with MBIST kept, reads the last report
    // or not done, and the test then runs again
    for (int i = 0; i < 4; i++) begin
      real lead;
      int polls;
      lead = (i == 0) ? 2.0 : ((i == 1) ? 20.0 : ((i == 2) ? 100.0 : 190.0));
      tck_test_mode = i[0];
      march_cycles = 0;
      tap_instruction(4'b1000, captured);
      polls = 0;
      do begin
        tap_idle(100);
        tap_data(MACROS + 1, 64'd0, data_out);
        polls++;
      end while (!data_out[MACROS] && polls < 40);
      check($sformatf("report before the core reset %0d", i), data_out, {1'b1, MACROS'(11'b100_0001_0010)});
      // the Capture-DR edge is the third rising tck edge of the scan, 250 ns after it starts
      fork
        tap_data(MACROS + 1, 64'd0, data_out);
        begin
          #(250.0 - lead);
          rst_n = 1'b0;
        end
      join
      if (data_out != '0 && data_out != {1'b1, MACROS'(11'b100_0001_0010)}) begin
        fault($sformatf("capture %0.0f ns after the core reset: 0x%0h, neither the last report nor not done", lead, data_out));
      end
      rst_n = 1'b1;
      march_cycles = 0;
      polls = 0;
      do begin
        tap_idle(100);
        tap_data(MACROS + 1, 64'd0, data_out);
        polls++;
      end while (!data_out[MACROS] && polls < 40);
      check($sformatf("report of the test run again after the core reset %0d", i), data_out, {1'b1, MACROS'(11'b100_0001_0010)});
      check($sformatf("march cycles of the test run again after the core reset %0d", i), 64'(march_cycles), 64'd10240);
      tap_instruction(4'b1111, captured);
      tap_idle(10);
    end
    tck_test_mode = 1'b0;

    if (errors == 0) begin
      $display("mbist_ctrl: 1 passed, 0 failed");
    end else begin
      $error("mbist_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule
