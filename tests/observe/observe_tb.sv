`timescale 1ns/1ps

module observe_tb;

  import observe_pkg::*;

  localparam int WRAPPERS = 3;
  localparam int TEST_CYCLES = 1500;
  localparam int ROUNDS = 10;
  localparam int MIN_READS = 100;
  localparam string NAMES [WRAPPERS] = '{"sram_1p_1024x32", "sram_1p_1024x64", "sram_2p_1024x32"};

  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  traffic_t    traffic = IDLE;
  logic        bist_select = 1'b0;
  logic [63:0] seed = 64'd1;
  int          errors [WRAPPERS];
  int          test_checks [WRAPPERS];
  int          read_checks [WRAPPERS];

  single_port_bench #(
    .WIDTH (32)
  ) u_narrow (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .traffic     (traffic),
    .bist_select (bist_select),
    .seed        (seed ^ 64'h6a09_e667_f3bc_c908),
    .errors      (errors[0]),
    .test_checks (test_checks[0]),
    .read_checks (read_checks[0])
  );

  single_port_bench #(
    .WIDTH (64)
  ) u_wide (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .traffic     (traffic),
    .bist_select (bist_select),
    .seed        (seed ^ 64'hbb67_ae85_84ca_a73b),
    .errors      (errors[1]),
    .test_checks (test_checks[1]),
    .read_checks (read_checks[1])
  );

  two_port_bench u_two_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .traffic     (traffic),
    .bist_select (bist_select),
    .seed        (seed ^ 64'h3c6e_f372_fe94_f82b),
    .errors      (errors[2]),
    .test_checks (test_checks[2]),
    .read_checks (read_checks[2])
  );

  // controls change just after a rising edge, and the benches' inputs at the falling edge
  task automatic run(input traffic_t kind, input int cycles);
    traffic = kind;
    repeat (cycles) begin
      @(posedge clk);
    end
    #1.0;
  endtask

  // bist_en changes only with the macro idle a cycle before and after, as the wrappers assert
  task automatic switch_bist(input logic value);
    run(IDLE, 3);
    bist_select = value;
    run(IDLE, 3);
  endtask

  initial begin
    int failed;
    int value;

    if ($value$plusargs("seed=%d", value)) begin
      seed = 64'(value);
    end

    run(IDLE, 4);
    rst_n = 1'b1;
    run(IDLE, 2);

    // function and memory test with test_mode low, then test mode in rounds, each followed by reads of
    // the contents, since only test mode leaves rdata apart from the macro's output
    run(FUNCTION, 600);
    switch_bist(1'b1);
    run(BIST, 400);
    switch_bist(1'b0);
    for (int round = 0; round < ROUNDS; round++) begin
      test_mode = 1'b1;
      run(TEST, TEST_CYCLES / ROUNDS);
      test_mode = 1'b0;
      run(FUNCTION, 60);
    end
    run(FUNCTION, 300);
    run(IDLE, 2);

    failed = 0;
    for (int i = 0; i < WRAPPERS; i++) begin
      $display("%s: %0d test-mode loads and %0d reads checked, %0d errors", NAMES[i], test_checks[i], read_checks[i],
               errors[i]);
      if ((errors[i] != 0) || (test_checks[i] < TEST_CYCLES) || (read_checks[i] < MIN_READS)) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d wrappers", failed, WRAPPERS);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
