module pinafore_chip (
  input  wire       smp_clk,
  input  wire [3:0] smp_i,
  input  wire [3:0] smp_q,
  input  wire       clk_core,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_csn,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  output wire       busy,
  input  wire       tck,
  input  wire       tms,
  input  wire       tdi,
  output wire       tdo,
  input  wire       trst_n,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out,
  input  wire       scan_en,
  input  wire       test_mode
);

  // core side of the signal pads
  logic       core_smp_clk;
  logic [3:0] core_smp_i;
  logic [3:0] core_smp_q;
  logic       core_clk_core;
  logic       core_rst_n;
  logic       core_spi_sclk;
  logic       core_spi_csn;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_irq;
  logic       core_busy;
  logic       core_tck;
  logic       core_tms;
  logic       core_tdi;
  logic       core_tdo;
  logic       core_trst_n;
  logic [7:0] core_scan_in;
  logic [7:0] core_scan_out;
  logic       core_scan_en;
  logic       core_test_mode;

  // west side
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  (* keep *) sg13g2_IOPadIn u_pad_smp_clk (
    .pad (smp_clk),
    .p2c (core_smp_clk)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

  (* keep *) sg13g2_IOPadIn u_pad_smp_i_3 (
    .pad (smp_i[3]),
    .p2c (core_smp_i[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_i_2 (
    .pad (smp_i[2]),
    .p2c (core_smp_i[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_i_1 (
    .pad (smp_i[1]),
    .p2c (core_smp_i[1])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();

  (* keep *) sg13g2_IOPadIn u_pad_smp_i_0 (
    .pad (smp_i[0]),
    .p2c (core_smp_i[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_q_3 (
    .pad (smp_q[3]),
    .p2c (core_smp_q[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_q_2 (
    .pad (smp_q[2]),
    .p2c (core_smp_q[2])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();

  (* keep *) sg13g2_IOPadIn u_pad_smp_q_1 (
    .pad (smp_q[1]),
    .p2c (core_smp_q[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_q_0 (
    .pad (smp_q[0]),
    .p2c (core_smp_q[0])
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w2 ();

  // east side
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();

  (* keep *) sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (core_clk_core)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_csn (
    .pad (spi_csn),
    .p2c (core_spi_csn)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (
    .c2p (core_spi_miso),
    .pad (spi_miso)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_irq (
    .c2p (core_irq),
    .pad (irq)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_busy (
    .c2p (core_busy),
    .pad (busy)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

  // south side
  (* keep *) sg13g2_IOPadIn u_pad_tck (
    .pad (tck),
    .p2c (core_tck)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tms (
    .pad (tms),
    .p2c (core_tms)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tdi (
    .pad (tdi),
    .p2c (core_tdi)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_tdo (
    .c2p (core_tdo),
    .pad (tdo)
  );

  (* keep *) sg13g2_IOPadIn u_pad_trst_n (
    .pad (trst_n),
    .p2c (core_trst_n)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_7 (
    .pad (scan_in[7]),
    .p2c (core_scan_in[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_6 (
    .pad (scan_in[6]),
    .p2c (core_scan_in[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (core_scan_in[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (core_scan_in[4])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (core_scan_in[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (core_scan_in[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (core_scan_in[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (core_scan_in[0])
  );

  // north side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_7 (
    .c2p (core_scan_out[7]),
    .pad (scan_out[7])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_6 (
    .c2p (core_scan_out[6]),
    .pad (scan_out[6])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_5 (
    .c2p (core_scan_out[5]),
    .pad (scan_out[5])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_4 (
    .c2p (core_scan_out[4]),
    .pad (scan_out[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .c2p (core_scan_out[3]),
    .pad (scan_out[3])
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .c2p (core_scan_out[2]),
    .pad (scan_out[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .c2p (core_scan_out[1]),
    .pad (scan_out[1])
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .c2p (core_scan_out[0]),
    .pad (scan_out[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();

  acq_core #(
    .DOPPLER_BINS (4)
  ) u_core (
    .smp_clk   (core_smp_clk),
    .smp_i     (core_smp_i),
    .smp_q     (core_smp_q),
    .clk_core  (core_clk_core),
    .rst_n     (core_rst_n),
    .spi_sclk  (core_spi_sclk),
    .spi_csn   (core_spi_csn),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq),
    .busy      (core_busy),
    .tck       (core_tck),
    .tms       (core_tms),
    .tdi       (core_tdi),
    .tdo       (core_tdo),
    .trst_n    (core_trst_n),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out),
    .scan_en   (core_scan_en),
    .test_mode (core_test_mode)
  );

endmodule
