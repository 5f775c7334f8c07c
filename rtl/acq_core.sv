module acq_core #(
  parameter int DOPPLER_BINS = 4
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  input  logic       spi_sclk,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       busy,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       trst_n,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       scan_en,
  input  logic       test_mode
);

  localparam int GRID_MACROS = (DOPPLER_BINS + 1) / 2;
  localparam int MACROS = 9 + GRID_MACROS;

  // scan outputs: the chains are stitched after placement to each gate's
  // chain input, so that the pads stay low in function
  scan_gate u_scan_gate0 (.chain (1'b0), .test_mode (test_mode), .scan_out (scan_out[0]));
  scan_gate u_scan_gate1 (.chain (1'b0), .test_mode (test_mode), .scan_out (scan_out[1]));
  scan_gate u_scan_gate2 (.chain (1'b0), .test_mode (test_mode), .scan_out (scan_out[2]));
  scan_gate u_scan_gate3 (.chain (1'b0), .test_mode (test_mode), .scan_out (scan_out[3]));
  scan_gate u_scan_gate4 (.chain (1'b0), .test_mode (test_mode), .scan_out (scan_out[4]));
  scan_gate u_scan_gate5 (.chain (1'b0), .test_mode (test_mode), .scan_out (scan_out[5]));
  scan_gate u_scan_gate6 (.chain (1'b0), .test_mode (test_mode), .scan_out (scan_out[6]));
  scan_gate u_scan_gate7 (.chain (1'b0), .test_mode (test_mode), .scan_out (scan_out[7]));

  // clocks
  logic ck_aon;
  logic ck_path_u;
  logic ck_path_l;
  logic ck_grid;
  logic ck_bist;
  logic ck_smp;
  logic en_path;
  logic en_grid;
  logic host_grid_clock;
  logic bist_active;
  logic bist_request_sync;
  logic mbist_idle;
  logic gate_path;
  logic gate_grid;
  logic gate_bist;
  logic rst_core_n;
  logic rst_smp_n;
  logic rst_tck_n;

  // the gated branches also run while the core is in reset, so that every
  // register behind them is cleared by a clock edge as well as by the reset
  assign ck_aon = clk_core;
  assign gate_path = en_path | bist_active | ~rst_core_n;
  assign gate_grid = en_grid | host_grid_clock | bist_active | ~rst_core_n;
  assign gate_bist = bist_request_sync | ~mbist_idle | ~rst_core_n;

  clock_gate u_cg_path_u (
    .clk         (clk_core),
    .enable      (gate_path),
    .test_enable (scan_en),
    .gclk        (ck_path_u)
  );

  clock_gate u_cg_path_l (
    .clk         (clk_core),
    .enable      (gate_path),
    .test_enable (scan_en),
    .gclk        (ck_path_l)
  );

  clock_gate u_cg_grid (
    .clk         (clk_core),
    .enable      (gate_grid),
    .test_enable (scan_en),
    .gclk        (ck_grid)
  );

  clock_gate u_cg_bist (
    .clk         (clk_core),
    .enable      (gate_bist),
    .test_enable (scan_en),
    .gclk        (ck_bist)
  );

  clock_mux u_smp_mux (
    .clk0   (smp_clk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (ck_smp)
  );

  // resets

  reset_sync u_rst_core (
    .clk       (ck_aon),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_rst_smp (
    .clk       (ck_smp),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_smp_n)
  );

  reset_sync u_rst_tck (
    .clk       (tck),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tck_n)
  );

  // front end and crossing
  logic        fe_soft_reset;
  logic        fe_valid;
  logic        fe_block_start;
  logic [15:0] fe_upper;
  logic [15:0] fe_lower;
  logic [31:0] fe_block_gray;
  logic        fifo_valid;
  logic [32:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_overflow;
  logic        fe_reset_request;
  logic        fe_reset_active;

  fe_sideband u_fe (
    .clk             (ck_smp),
    .rst_n           (rst_smp_n),
    .soft_reset      (fe_soft_reset),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .out_valid       (fe_valid),
    .out_block_start (fe_block_start),
    .out_upper       (fe_upper),
    .out_lower       (fe_lower),
    .block_gray      (fe_block_gray)
  );

  cdc_fifo u_fifo (
    .wr_clk           (ck_smp),
    .wr_rst_n         (rst_smp_n),
    .wr_valid         (fe_valid),
    .wr_data          ({fe_block_start, fe_lower, fe_upper}),
    .wr_soft_reset    (fe_soft_reset),
    .rd_clk           (ck_aon),
    .rd_rst_n         (rst_core_n),
    .scan_en          (scan_en),
    .rd_valid         (fifo_valid),
    .rd_data          (fifo_data),
    .rd_pop           (fifo_pop),
    .rd_overflow      (fifo_overflow),
    .fe_reset_request (fe_reset_request),
    .fe_reset_active  (fe_reset_active)
  );

  // capture
  logic        bist_hold;
  logic        capture_quiet;
  logic        cap_read_request;
  logic [9:0]  cap_read_address;
  logic        cap_read_taken;
  logic        block_ready;
  logic [31:0] block_count;
  logic        block_step;
  logic        cap_men;
  logic        cap_wen;
  logic        cap_ren;
  logic [9:0]  cap_addr;
  logic [31:0] cap_wdata_u;
  logic [31:0] cap_wdata_l;
  logic [31:0] cap_wmask;
  logic [31:0] cap_rdata_u;
  logic [31:0] cap_rdata_l;

  capture u_capture (
    .clk             (ck_aon),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .fifo_overflow   (fifo_overflow),
    .fe_reset_active (fe_reset_active),
    .bist_hold       (bist_hold),
    .quiet           (capture_quiet),
    .read_request    (cap_read_request),
    .read_address    (cap_read_address),
    .read_taken      (cap_read_taken),
    .block_gray      (fe_block_gray),
    .block_ready     (block_ready),
    .block_count     (block_count),
    .block_step      (block_step),
    .ram_men         (cap_men),
    .ram_wen         (cap_wen),
    .ram_ren         (cap_ren),
    .ram_addr        (cap_addr),
    .ram_wdata_u     (cap_wdata_u),
    .ram_wdata_l     (cap_wdata_l),
    .ram_wmask       (cap_wmask)
  );

  // memory test signals, shared by every wrapper
  logic                bist_en;
  logic                bist_men;
  logic                bist_wen;
  logic                bist_ren;
  logic [9:0]          bist_addr;
  logic                bist_data;
  logic                bist_compare;
  logic                bist_expect;
  logic                bist_clear;
  logic [MACROS-1:0]   bist_fail;
  logic                mbist_done;
  logic [MACROS-1:0]   mbist_result;

  sram_1p_1024x32 u_cap_u (
    .clk          (ck_aon),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .men          (cap_men),
    .wen          (cap_wen),
    .ren          (cap_ren),
    .addr         (cap_addr),
    .wdata        (cap_wdata_u),
    .wmask        (cap_wmask),
    .rdata        (cap_rdata_u),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_1p_1024x32 u_cap_l (
    .clk          (ck_aon),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .men          (cap_men),
    .wen          (cap_wen),
    .ren          (cap_ren),
    .addr         (cap_addr),
    .wdata        (cap_wdata_l),
    .wmask        (cap_wmask),
    .rdata        (cap_rdata_l),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // transform control, common to both paths
  logic        engine_flush;
  logic        pass_start;
  logic [2:0]  pass_kind;
  logic [3:0]  pass_index;
  logic [10:0] doppler;
  logic        pass_done_u;
  logic        pass_done_l;
  logic [9:0]  tw_index_u;
  logic [9:0]  tw_index_l;
  logic        tw_inverse;
  logic [31:0] twiddle;
  logic        rep_ren_u;
  logic        rep_ren_l;
  logic [9:0]  rep_addr_u;
  logic [9:0]  rep_addr_l;
  logic [63:0] rep_rdata;
  logic        cap_read_request_l;
  logic [9:0]  cap_read_address_l;

  // path U
  logic        bank0_ren_u;
  logic [9:0]  bank0_raddr_u;
  logic        bank0_wen_u;
  logic [9:0]  bank0_waddr_u;
  logic [31:0] bank0_wdata_u;
  logic [31:0] bank0_rdata_u;
  logic        bank1_ren_u;
  logic [9:0]  bank1_raddr_u;
  logic        bank1_wen_u;
  logic [9:0]  bank1_waddr_u;
  logic [31:0] bank1_wdata_u;
  logic [31:0] bank1_rdata_u;
  logic        spec_men_u;
  logic        spec_wen_u;
  logic        spec_ren_u;
  logic [9:0]  spec_addr_u;
  logic [63:0] spec_wdata_u;
  logic [63:0] spec_rdata_u;
  logic        out_valid_u;
  logic [9:0]  out_index_u;
  logic [31:0] out_low_u;
  logic [31:0] out_high_u;
  logic [5:0]  out_exponent_u;

  xform_path u_path_u (
    .clk               (ck_path_u),
    .rst_n             (rst_core_n),
    .flush             (engine_flush),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_index        (pass_index),
    .doppler           (doppler),
    .pass_done         (pass_done_u),
    .cap_read_request  (cap_read_request),
    .cap_read_address  (cap_read_address),
    .cap_read_taken    (cap_read_taken),
    .cap_rdata         (cap_rdata_u),
    .tw_index          (tw_index_u),
    .tw_inverse        (tw_inverse),
    .twiddle           (twiddle),
    .bank0_ren         (bank0_ren_u),
    .bank0_raddr       (bank0_raddr_u),
    .bank0_wen         (bank0_wen_u),
    .bank0_waddr       (bank0_waddr_u),
    .bank0_wdata       (bank0_wdata_u),
    .bank0_rdata       (bank0_rdata_u),
    .bank1_ren         (bank1_ren_u),
    .bank1_raddr       (bank1_raddr_u),
    .bank1_wen         (bank1_wen_u),
    .bank1_waddr       (bank1_waddr_u),
    .bank1_wdata       (bank1_wdata_u),
    .bank1_rdata       (bank1_rdata_u),
    .spec_men          (spec_men_u),
    .spec_wen          (spec_wen_u),
    .spec_ren          (spec_ren_u),
    .spec_addr         (spec_addr_u),
    .spec_wdata        (spec_wdata_u),
    .spec_rdata        (spec_rdata_u),
    .rep_ren           (rep_ren_u),
    .rep_addr          (rep_addr_u),
    .rep_rdata         (rep_rdata),
    .out_valid         (out_valid_u),
    .out_index         (out_index_u),
    .out_low           (out_low_u),
    .out_high          (out_high_u),
    .out_exponent      (out_exponent_u)
  );

  sram_2p_1024x32 u_bank0_u (
    .clk          (ck_path_u),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .ren          (bank0_ren_u),
    .raddr        (bank0_raddr_u),
    .rdata        (bank0_rdata_u),
    .wen          (bank0_wen_u),
    .waddr        (bank0_waddr_u),
    .wdata        (bank0_wdata_u),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  sram_2p_1024x32 u_bank1_u (
    .clk          (ck_path_u),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .ren          (bank1_ren_u),
    .raddr        (bank1_raddr_u),
    .rdata        (bank1_rdata_u),
    .wen          (bank1_wen_u),
    .waddr        (bank1_waddr_u),
    .wdata        (bank1_wdata_u),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  sram_1p_1024x64 u_spec_u (
    .clk          (ck_path_u),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .men          (spec_men_u),
    .wen          (spec_wen_u),
    .ren          (spec_ren_u),
    .addr         (spec_addr_u),
    .wdata        (spec_wdata_u),
    .wmask        ({64{1'b1}}),
    .rdata        (spec_rdata_u),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  // path L
  logic        bank0_ren_l;
  logic [9:0]  bank0_raddr_l;
  logic        bank0_wen_l;
  logic [9:0]  bank0_waddr_l;
  logic [31:0] bank0_wdata_l;
  logic [31:0] bank0_rdata_l;
  logic        bank1_ren_l;
  logic [9:0]  bank1_raddr_l;
  logic        bank1_wen_l;
  logic [9:0]  bank1_waddr_l;
  logic [31:0] bank1_wdata_l;
  logic [31:0] bank1_rdata_l;
  logic        spec_men_l;
  logic        spec_wen_l;
  logic        spec_ren_l;
  logic [9:0]  spec_addr_l;
  logic [63:0] spec_wdata_l;
  logic [63:0] spec_rdata_l;
  logic        out_valid_l;
  logic [9:0]  out_index_l;
  logic [31:0] out_low_l;
  logic [31:0] out_high_l;
  logic [5:0]  out_exponent_l;

  // path L shares the capture read port, the twiddle and the replica with path U
  xform_path u_path_l (
    .clk               (ck_path_l),
    .rst_n             (rst_core_n),
    .flush             (engine_flush),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_index        (pass_index),
    .doppler           (doppler),
    .pass_done         (pass_done_l),
    .cap_read_request  (cap_read_request_l),
    .cap_read_address  (cap_read_address_l),
    .cap_read_taken    (cap_read_taken),
    .cap_rdata         (cap_rdata_l),
    .tw_index          (tw_index_l),
    .tw_inverse        (),
    .twiddle           (twiddle),
    .bank0_ren         (bank0_ren_l),
    .bank0_raddr       (bank0_raddr_l),
    .bank0_wen         (bank0_wen_l),
    .bank0_waddr       (bank0_waddr_l),
    .bank0_wdata       (bank0_wdata_l),
    .bank0_rdata       (bank0_rdata_l),
    .bank1_ren         (bank1_ren_l),
    .bank1_raddr       (bank1_raddr_l),
    .bank1_wen         (bank1_wen_l),
    .bank1_waddr       (bank1_waddr_l),
    .bank1_wdata       (bank1_wdata_l),
    .bank1_rdata       (bank1_rdata_l),
    .spec_men          (spec_men_l),
    .spec_wen          (spec_wen_l),
    .spec_ren          (spec_ren_l),
    .spec_addr         (spec_addr_l),
    .spec_wdata        (spec_wdata_l),
    .spec_rdata        (spec_rdata_l),
    .rep_ren           (rep_ren_l),
    .rep_addr          (rep_addr_l),
    .rep_rdata         (rep_rdata),
    .out_valid         (out_valid_l),
    .out_index         (out_index_l),
    .out_low           (out_low_l),
    .out_high          (out_high_l),
    .out_exponent      (out_exponent_l)
  );

  sram_2p_1024x32 u_bank0_l (
    .clk          (ck_path_l),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .ren          (bank0_ren_l),
    .raddr        (bank0_raddr_l),
    .rdata        (bank0_rdata_l),
    .wen          (bank0_wen_l),
    .waddr        (bank0_waddr_l),
    .wdata        (bank0_wdata_l),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  sram_2p_1024x32 u_bank1_l (
    .clk          (ck_path_l),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .ren          (bank1_ren_l),
    .raddr        (bank1_raddr_l),
    .rdata        (bank1_rdata_l),
    .wen          (bank1_wen_l),
    .waddr        (bank1_waddr_l),
    .wdata        (bank1_wdata_l),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  sram_1p_1024x64 u_spec_l (
    .clk          (ck_path_l),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .men          (spec_men_l),
    .wen          (spec_wen_l),
    .ren          (spec_ren_l),
    .addr         (spec_addr_l),
    .wdata        (spec_wdata_l),
    .wmask        ({64{1'b1}}),
    .rdata        (spec_rdata_l),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

  // twiddle table, addressed by path U
  twiddle_rom u_twiddle (
    .clk     (ck_grid),
    .index   (tw_index_u),
    .inverse (tw_inverse),
    .twiddle (twiddle)
  );

  // combine, replica and grid
  logic [2:0]                bin;
  logic                      first_block;
  logic                      last_block;
  logic [5:0]                grid_scale;
  logic                      engine_owns;
  logic                      combine_idle;
  logic                      host_mem_request;
  logic                      host_mem_write;
  logic [2:0]                host_mem_select;
  logic [9:0]                host_mem_addr;
  logic [63:0]               host_mem_wdata;
  logic [63:0]               host_mem_rdata;
  logic                      host_mem_ack;
  logic                      rep_men;
  logic                      rep_wen;
  logic                      rep_ren;
  logic [9:0]                rep_addr;
  logic [63:0]               rep_wdata;
  logic [GRID_MACROS-1:0]    grid_men;
  logic [GRID_MACROS-1:0]    grid_wen;
  logic [GRID_MACROS-1:0]    grid_ren;
  logic [9:0]                grid_addr;
  logic [63:0]               grid_wdata;
  logic [63:0]               grid_wmask;
  logic [64*GRID_MACROS-1:0] grid_rdata;
  logic [15:0]               peak_value;
  logic [10:0]               peak_phase;
  logic [2:0]                peak_bin;
  logic [29:0]               grid_sum;

  combine #(
    .DOPPLER_BINS (DOPPLER_BINS)
  ) u_combine (
    .clk              (ck_grid),
    .rst_n            (rst_core_n),
    .flush            (engine_flush),
    .bin              (bin),
    .first_block      (first_block),
    .last_block       (last_block),
    .grid_scale       (grid_scale),
    .engine_owns      (engine_owns),
    .idle             (combine_idle),
    .u_valid          (out_valid_u),
    .u_index          (out_index_u),
    .u_low            (out_low_u),
    .u_high           (out_high_u),
    .u_exponent       (out_exponent_u),
    .l_low            (out_low_l),
    .l_high           (out_high_l),
    .l_exponent       (out_exponent_l),
    .engine_rep_ren   (rep_ren_u),
    .engine_rep_addr  (rep_addr_u),
    .host_request     (host_mem_request),
    .host_write       (host_mem_write),
    .host_select      (host_mem_select),
    .host_addr        (host_mem_addr),
    .host_wdata       (host_mem_wdata),
    .host_rdata       (host_mem_rdata),
    .host_ack         (host_mem_ack),
    .rep_men          (rep_men),
    .rep_wen          (rep_wen),
    .rep_ren          (rep_ren),
    .rep_addr         (rep_addr),
    .rep_wdata        (rep_wdata),
    .rep_rdata        (rep_rdata),
    .grid_men         (grid_men),
    .grid_wen         (grid_wen),
    .grid_ren         (grid_ren),
    .grid_addr        (grid_addr),
    .grid_wdata       (grid_wdata),
    .grid_wmask       (grid_wmask),
    .grid_rdata       (grid_rdata),
    .peak_value       (peak_value),
    .peak_phase       (peak_phase),
    .peak_bin         (peak_bin),
    .grid_sum         (grid_sum)
  );

  sram_1p_1024x64 u_replica (
    .clk          (ck_grid),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .men          (rep_men),
    .wen          (rep_wen),
    .ren          (rep_ren),
    .addr         (rep_addr),
    .wdata        (rep_wdata),
    .wmask        ({64{1'b1}}),
    .rdata        (rep_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[8])
  );

  sram_1p_1024x64 u_grid0 (
    .clk          (ck_grid),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .men          (grid_men[0]),
    .wen          (grid_wen[0]),
    .ren          (grid_ren[0]),
    .addr         (grid_addr),
    .wdata        (grid_wdata),
    .wmask        (grid_wmask),
    .rdata        (grid_rdata[63:0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[9])
  );

  if (GRID_MACROS > 1) begin : g_grid1
    sram_1p_1024x64 u_grid1 (
      .clk          (ck_grid),
      .rst_n        (rst_core_n),
    .test_mode    (test_mode),
      .men          (grid_men[1]),
      .wen          (grid_wen[1]),
      .ren          (grid_ren[1]),
      .addr         (grid_addr),
      .wdata        (grid_wdata),
      .wmask        (grid_wmask),
      .rdata        (grid_rdata[127:64]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[10])
    );
  end

  if (GRID_MACROS > 2) begin : g_grid2
    sram_1p_1024x64 u_grid2 (
      .clk          (ck_grid),
      .rst_n        (rst_core_n),
    .test_mode    (test_mode),
      .men          (grid_men[2]),
      .wen          (grid_wen[2]),
      .ren          (grid_ren[2]),
      .addr         (grid_addr),
      .wdata        (grid_wdata),
      .wmask        (grid_wmask),
      .rdata        (grid_rdata[191:128]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[11])
    );
  end

  // sequencer
  logic        search_start;
  logic        search_stop;
  logic [7:0]  search_blocks;
  logic [3:0]  search_stride;
  logic [3:0]  search_phase;
  logic [10:0] doppler_base;
  logic [10:0] doppler_step;
  logic        search_done;
  logic        search_error;
  logic [2:0]  error_cause;
  logic [31:0] start_block;
  logic [16:0] block_cycles;
  logic        sequencer_quiet;

  sequencer #(
    .DOPPLER_BINS (DOPPLER_BINS)
  ) u_sequencer (
    .clk             (ck_aon),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .start           (search_start),
    .stop            (search_stop),
    .blocks          (search_blocks),
    .stride          (search_stride),
    .phase           (search_phase),
    .doppler_base    (doppler_base),
    .doppler_step    (doppler_step),
    .busy            (busy),
    .done            (search_done),
    .error           (search_error),
    .error_cause     (error_cause),
    .start_block     (start_block),
    .block_cycles    (block_cycles),
    .block_ready     (block_ready),
    .block_count     (block_count),
    .block_step      (block_step),
    .fe_reset_active (fe_reset_active),
    .fifo_overflow   (fifo_overflow),
    .bist_hold       (bist_hold),
    .quiet           (sequencer_quiet),
    .flush           (engine_flush),
    .pass_start      (pass_start),
    .pass_kind       (pass_kind),
    .pass_index      (pass_index),
    .doppler         (doppler),
    .pass_done       (pass_done_u),
    .bin             (bin),
    .first_block     (first_block),
    .last_block      (last_block),
    .engine_owns     (engine_owns),
    .combine_idle    (combine_idle),
    .en_path         (en_path),
    .en_grid         (en_grid)
  );

  // host port
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        regfile_quiet;

  spi_slave u_spi (
    .clk       (ck_aon),
    .rst_n     (rst_core_n),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  regfile #(
    .DOPPLER_BINS (DOPPLER_BINS)
  ) u_regfile (
    .clk              (ck_aon),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .search_start     (search_start),
    .search_stop      (search_stop),
    .search_blocks    (search_blocks),
    .search_stride    (search_stride),
    .search_phase     (search_phase),
    .doppler_base     (doppler_base),
    .doppler_step     (doppler_step),
    .grid_scale       (grid_scale),
    .busy             (busy),
    .search_done      (search_done),
    .search_error     (search_error),
    .error_cause      (error_cause),
    .start_block      (start_block),
    .block_cycles     (block_cycles),
    .block_count      (block_count),
    .peak_value       (peak_value),
    .peak_phase       (peak_phase),
    .peak_bin         (peak_bin),
    .grid_sum         (grid_sum),
    .fifo_overflow    (fifo_overflow),
    .fe_reset_request (fe_reset_request),
    .fe_reset_active  (fe_reset_active),
    .bist_hold        (bist_hold),
    .quiet            (regfile_quiet),
    .host_grid_clock  (host_grid_clock),
    .host_mem_request (host_mem_request),
    .host_mem_write   (host_mem_write),
    .host_mem_select  (host_mem_select),
    .host_mem_addr    (host_mem_addr),
    .host_mem_wdata   (host_mem_wdata),
    .host_mem_rdata   (host_mem_rdata),
    .host_mem_ack     (host_mem_ack),
    .irq              (irq)
  );

  // memory test, requested from the test access port
  logic bist_request_tck;

  sync_2ff u_sync_bist_request (
    .clk   (ck_aon),
    .rst_n (rst_core_n),
    .d     (bist_request_tck),
    .q     (bist_request_sync)
  );

  mbist_ctrl #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk          (ck_bist),
    .rst_n        (rst_core_n),
    .request      (bist_request_sync),
    .hold         (bist_hold),
    .active       (bist_active),
    .quiet        (sequencer_quiet & capture_quiet & regfile_quiet),
    .idle         (mbist_idle),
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
    .done         (mbist_done),
    .result       (mbist_result)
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
    .mbist_request (bist_request_tck),
    .mbist_done    (mbist_done),
    .mbist_result  (mbist_result)
  );

endmodule
