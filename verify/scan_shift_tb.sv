`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 400;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic       spi_miso;
  logic       irq;
  logic       busy;
  logic       tdo;

  pinafore_chip dut (
    .smp_clk   (1'b0),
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
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // shift clock of 25 MHz
  always #20 clk_core = ~clk_core;

  int lengths[CHAINS];
  int longest = 0;
  logic sent[CHAINS][$];
  int errors[CHAINS];
  int checked[CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
    end

    $display("S1 at %0.0f ns: test_mode 1, scan_en 1, rst_n 1, trst_n 0", $realtime);
    $display("S2 at %0.0f ns: %0d shift cycles at 25 MHz, zeros for %0d, then random bits", $realtime,
      2 * longest + 8 + PATTERN, longest + 8);

    // zeros through every flop first, then random bits, each of which must leave exactly a chain length later
    for (int cycle = 0; cycle < 2 * longest + 8 + PATTERN; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - lengths[chain];
        if (index >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][index]) begin
            if (errors[chain] < 4) begin
              $display("ERROR chain %0d: bit %0d came out as %b, sent %b", chain, index, scan_out[chain],
                sent[chain][index]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < longest + 8 ? 1'b0 : 1'($urandom_range(1));
        sent[chain].push_back(scan_in[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, lengths[chain], checked[chain], errors[chain]);
    end
    if (errors.sum() == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
