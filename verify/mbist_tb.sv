`timescale 1ns/1ps

module mbist_tb;

  localparam int MACROS = 11;

  logic       smp_clk = 1'b0;
  logic       clk_core = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       spi_miso;
  logic       irq;
  logic       busy;
  logic       tdo;
  logic [7:0] scan_out;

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
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .scan_en   (1'b0),
    .test_mode (1'b0)
  );

  always #4.8875 clk_core = ~clk_core;
  always #24.4375 smp_clk = ~smp_clk;
  always #50 tck = ~tck;

  // tdo changes on the falling edge, so it is strobed just before one
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #49;
    tdo_value = tdo;
    @(negedge tck);
  endtask

  // both shifts start and end in Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], ignored);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic read_dr(output logic [MACROS:0] captured);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index <= MACROS; index++) begin
      tap_step(index == MACROS, 1'b0, captured[index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  logic [MACROS:0] status;
  logic ignored;

  initial begin
    #100;
    trst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    #1000;

    // MBIST instruction, then the status register until done
    @(negedge tck);
    tap_step(1'b0, 1'b0, ignored);
    shift_ir(4'b1000);
    status = '0;
    for (int poll = 0; poll < 40 && status[MACROS] !== 1'b1; poll++) begin
      #10000;
      read_dr(status);
      $display("at %0.1f us: done %b fail %b", $realtime / 1000.0, status[MACROS], status[MACROS-1:0]);
    end
    if (status[MACROS] === 1'b1) begin
      $display("MBIST DONE fail %b", status[MACROS-1:0]);
    end else begin
      $display("MBIST TIMEOUT");
    end
    $finish;
  end

endmodule
