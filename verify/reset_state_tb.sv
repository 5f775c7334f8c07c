`timescale 1ns/1ps

module reset_state_tb;

  logic       smp_clk = 1'b0;
  logic       clk_core = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_csn = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic [3:0] smp_i = 4'd0;
  logic [3:0] smp_q = 4'd0;
  logic       spi_miso;
  logic       irq;
  logic       busy;
  logic       tdo;
  logic [7:0] scan_out;

  pinafore_chip dut (
    .smp_clk   (smp_clk),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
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

  // samples change with the sample clock
  always @(negedge smp_clk) begin
    smp_i <= 4'($urandom);
    smp_q <= 4'($urandom);
  end

  // every control output is known from the end of the shortest reset on
  bit watching = 1'b0;
  int unknown = 0;
  logic [11:0] outputs;

  assign outputs = {busy, irq, spi_miso, tdo, scan_out};

  always @(negedge clk_core) begin
    if (watching && $isunknown(outputs)) begin
      if (unknown < 8) begin
        $display("ERROR at %0.3f us: busy %b irq %b spi_miso %b tdo %b scan_out %b", $realtime / 1000.0, busy, irq,
          spi_miso, tdo, scan_out);
      end
      unknown++;
    end
  end

  task automatic spi_frame(input int bits, input logic [47:0] outgoing, output logic [47:0] incoming);
    spi_csn = 1'b0;
    for (int index = bits - 1; index >= 0; index--) begin
      spi_mosi = outgoing[index];
      #50;
      incoming[index] = spi_miso;
      spi_sclk = 1'b1;
      #50;
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #50;
    spi_csn = 1'b1;
    #100;
  endtask

  // tdo changes on the falling edge, so it is strobed just before one
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #49;
    tdo_value = tdo;
    @(negedge tck);
  endtask

  logic [47:0] frame;
  logic [31:0] idcode;
  logic bit_out;

  initial begin
    #100;
    trst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    watching = 1'b1;
    #1000;

    // host reads ID, and the tester reads IDCODE from Test-Logic-Reset
    spi_frame(48, {1'b0, 7'h00, 40'd0}, frame);
    $display("ID 0x%08h", frame[31:0]);
    @(negedge tck);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, 1'b0, idcode[index]);
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    $display("IDCODE 0x%08h", idcode);
    #5000;

    if (unknown == 0) begin
      $display("RESET STATE PASS");
    end else begin
      $display("RESET STATE FAIL: %0d core cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
