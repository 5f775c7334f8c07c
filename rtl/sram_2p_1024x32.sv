module sram_2p_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [9:0]  raddr,
  output logic [31:0] rdata,
  input  logic        wen,
  input  logic [9:0]  waddr,
  input  logic [31:0] wdata,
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

  // port A reads and port B writes, in function and in test alike
  logic read_pin;
  logic write_pin;
  logic bist_read_pin;
  logic bist_write_pin;
  logic bist_en_pin;

  assign read_pin = ren & ~test_mode;
  assign write_pin = wen & ~test_mode;
  assign bist_read_pin = bist_men & bist_ren & ~test_mode;
  assign bist_write_pin = bist_men & bist_wen & ~test_mode;
  assign bist_en_pin = bist_en & ~test_mode;

  // tied macro pins share one net a value, which the compaction reads too
  logic tie_high;

  tie_cell #(
    .VALUE (1'b1)
  ) u_tie_high (
    .tie (tie_high)
  );

  logic tie_low;

  tie_cell #(
    .VALUE (1'b0)
  ) u_tie_low (
    .tie (tie_low)
  );

  logic [31:0] dout;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_pin),
    .A_WEN       (tie_low),
    .A_REN       (tie_high),
    .A_ADDR      (raddr),
    .A_DIN       ({32{tie_low}}),
    .A_DLY       (tie_high),
    .A_DOUT      (dout),
    .A_BM        ({32{tie_low}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_read_pin),
    .A_BIST_WEN  (tie_low),
    .A_BIST_REN  (tie_high),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{tie_low}}),
    .A_BIST_BM   ({32{tie_low}}),
    .B_CLK       (clk),
    .B_MEN       (write_pin),
    .B_WEN       (tie_high),
    .B_REN       (tie_low),
    .B_ADDR      (waddr),
    .B_DIN       (wdata),
    .B_DLY       (tie_high),
    .B_DOUT      (),
    .B_BM        ({32{tie_high}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_write_pin),
    .B_BIST_WEN  (tie_high),
    .B_BIST_REN  (tie_low),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   ({32{tie_high}})
  );

  // output register, loaded in the cycle after a read
  logic read_last;

  always_ff @(posedge clk) begin
    read_last <= read_pin | bist_read_pin;
  end

  // in test mode rdata observes the macro's inputs, the enables ahead of their gating
  logic [31:0] observed;

  macro_observe #(
    .INPUTS (71),
    .WIDTH  (32)
  ) u_observe (
    .macro_inputs ({tie_low, tie_high, bist_data, bist_addr, bist_ren, bist_wen, bist_men, bist_en, wen, ren, wdata, waddr, raddr}),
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
    .WIDTH (32)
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

  assign access_pin = read_pin | write_pin | bist_read_pin | bist_write_pin;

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
