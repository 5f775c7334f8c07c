`timescale 1ns/1ps

module mbist_tb;

  localparam int MACROS = 11;
  localparam logic [31:0] IDCODE_VALUE = 32'h2AC0_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_CAPTURED = 4'b0001;
  localparam int WAIT_CYCLES = 1300;
  localparam int PRELOAD_CYCLES = 1024;

  logic       smp_clk = 1'b0;
  logic       clk_core = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic       spi_miso;
  logic       irq;
  logic       busy;
  logic       tdo;
  logic [7:0] scan_out;

  tap_host tap (.tck(tck));

  pinafore_chip dut (
    .smp_clk   (smp_clk),
    .smp_i     (4'd0),
    .smp_q     (4'd0),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .spi_sclk  (1'b0),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .busy      (busy),
    .tck       (tck),
    .tms       (tap.tms),
    .tdi       (tap.tdi),
    .tdo       (tdo),
    .trst_n    (tap.trst_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  assign tap.tdo = tdo;

  always #4.8875 clk_core = ~clk_core;
  always #24.4375 smp_clk = ~smp_clk;
  always #50 tck = ~tck;

  // result bits from bit 0 on
  string macro_names[MACROS] = '{"u_cap_u", "u_cap_l", "u_bank0_u", "u_bank1_u", "u_bank0_l", "u_bank1_l",
                                 "u_spec_u", "u_spec_l", "u_replica", "u_grid0", "u_grid1"};

  int errors = 0;
  string fault = "";
  int seed = 1;
  logic [31:0] expected_idcode = IDCODE_VALUE;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("ERROR %s: %h, expected %h", what, seen, expected);
    end
  endtask

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  logic [63:0] captured;
  logic [3:0] instruction;
  logic [MACROS-1:0] fail;
  logic expected_fail;
  logic flip_report;
  string listed[MACROS];

  initial begin
    void'($value$plusargs("fault=%s", fault));
    test_mode = $test$plusargs("test_mode");
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    // refusal runs: one expectation is made wrong on purpose, and the check must then fail
    if ($test$plusargs("wrong_idcode")) begin
      expected_idcode ^= 32'h2;
    end
    flip_report = $test$plusargs("wrong_report");
    if ($test$plusargs("wrong_order")) begin
      listed = macro_names;
      foreach (listed[index]) begin
        macro_names[index] = listed[MACROS - 1 - index];
      end
    end

    // M1 mode and clocks
    tap.trst_n = 1'b0;
    tap.tms = 1'b1;
    $display("M1 at %0.3f us: test_mode %b, scan_en 0, clk_core 102.3 MHz, smp_clk 20.46 MHz, tck 10 MHz", now_us(), test_mode);

    // random bits into every chain first, because no reset defines the grid and replica write registers,
    // which the compaction reads in test mode
    if (test_mode) begin
      rst_n = 1'b1;
      scan_en = 1'b1;
      repeat (PRELOAD_CYCLES) begin
        @(negedge clk_core);
        scan_in = 8'($urandom);
      end
      @(negedge clk_core);
      scan_en = 1'b0;
      scan_in = 8'd0;
      rst_n = 1'b0;
      $display("M1 at %0.3f us: %0d cycles of random scan_in shifted with seed %0d, scan_en 0 again", now_us(),
        PRELOAD_CYCLES, seed);
    end

    // M2 resets, released with tms high
    #100;
    tap.trst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    $display("M2 at %0.3f us: trst_n released after 100 ns, rst_n after 200 ns", now_us());

    // M3 IDCODE
    @(negedge tck);
    tap.step(1'b0);
    tap.shift_dr(32, '0, captured);
    $display("M3 at %0.3f us: IDCODE %h", now_us(), captured[31:0]);
    check("M3 IDCODE", captured[31:0], expected_idcode);

    // M4 MBIST instruction
    tap.shift_ir(IR_MBIST, instruction);
    $display("M4 at %0.3f us: instruction %b loaded, %b captured", now_us(), IR_MBIST, instruction);
    check("M4 captured instruction", 32'(instruction), 32'(IR_CAPTURED));

    // M5 wait in Run-Test/Idle
    tap.idle(WAIT_CYCLES);
    $display("M5 at %0.3f us: %0d TCK cycles in Run-Test/Idle", now_us(), WAIT_CYCLES);

    // M6 result, checked bit by bit in the documented order
    tap.shift_dr(MACROS + 1, '0, captured);
    fail = captured[MACROS-1:0];
    $display("M6 at %0.3f us: done %b fail %b", now_us(), captured[MACROS], fail);
    check("M6 done", 32'(captured[MACROS]), 32'd1);
    for (int bit_index = 0; bit_index < MACROS; bit_index++) begin
      // in test mode the collars compare the compacted macro inputs, so every macro fails
      expected_fail = test_mode | (macro_names[bit_index] == fault);
      expected_fail ^= flip_report;
      $display("M6 bit %0d %s: %s", bit_index, macro_names[bit_index], fail[bit_index] ? "fail" : "pass");
      if (fail[bit_index] !== expected_fail) begin
        errors++;
        $display("ERROR M6 bit %0d %s: %b, expected %b", bit_index, macro_names[bit_index], fail[bit_index],
          expected_fail);
      end
    end

    // M7 end of the test
    tap.shift_ir(IR_IDCODE, instruction);
    check("M7 captured instruction", 32'(instruction), 32'(IR_CAPTURED));
    tap.shift_dr(32, '0, captured);
    $display("M7 at %0.3f us: IDCODE instruction loaded, IDCODE %h", now_us(), captured[31:0]);
    check("M7 IDCODE", captured[31:0], expected_idcode);

    $display("MBIST DONE fail %b", fail);
    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL");
    end
    $finish;
  end

endmodule
