module sram_1p_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // scan shift and capture never reach the array
  logic men_pin;
  logic bist_men_pin;
  logic bist_en_pin;

  assign men_pin = men & ~test_mode;
  assign bist_men_pin = bist_men & ~test_mode;
  assign bist_en_pin = bist_en & ~test_mode;

  // tied macro pins share one net a value, which the compaction reads too
  logic tie_high;

  tie_cell #(
    .VALUE (1'b1)
  ) u_tie_high (
    .tie (tie_high)
  );

  logic [63:0] dout;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_pin),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (tie_high),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_men_pin),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{tie_high}})
  );

  // output register, loaded in the cycle after a read
  logic read_last;

  always_ff @(posedge clk) begin
    read_last <= (men_pin & ren) | (bist_men_pin & bist_ren);
  end

  // in test mode rdata observes the macro's inputs, the enables ahead of their gating
  logic [63:0] observed;

  macro_observe #(
    .INPUTS (157),
    .WIDTH  (64)
  ) u_observe (
    .macro_inputs ({tie_high, bist_data, bist_addr, bist_ren, bist_wen, bist_men, bist_en, ren, wen, men, addr, wmask, wdata}),
    .observed     (observed)
  );

  always_ff @(posedge clk) begin
    if (test_mode) begin
      rdata <= observed;
    end else if (read_last) begin
      rdata <= dout;
    end
  end

  mbist_collar #(
    .WIDTH (64)
  ) u_collar (
    .clk         (clk),
    .rdata       (rdata),
    .compare     (bist_compare),
    .expect_bit  (bist_expect),
    .clear       (bist_clear),
    .fail        (bist_fail)
  );

  // the macro allows no access in the cycle before, of and after a change of bist_en
  logic access_pin;
  logic bist_en_last;
  logic access_last;
  logic changed_last;

  assign access_pin = (men_pin & (ren | wen)) | (bist_men_pin & (bist_ren | bist_wen));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
      access_last <= 1'b0;
      changed_last <= 1'b0;
    end else begin
      bist_en_last <= bist_en_pin;
      access_last <= access_pin;
      changed_last <= bist_en_pin != bist_en_last;
    end
  end

  // a chip reset ends a memory test at once and leaves the array undefined,
  // so the rule holds only outside reset
  always_ff @(posedge clk) begin
    if (rst_n && (bist_en_pin != bist_en_last)) begin
      bist_enable_rule: assert (!(access_pin | access_last));
    end
    if (rst_n && changed_last) begin
      bist_enable_after: assert (!access_pin);
    end
  end

endmodule
