module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [9:0]        A_ADDR,
  input  logic [31:0]       A_DIN,
  input  logic              A_DLY,
  output logic [31:0]       A_DOUT,
  input  logic [31:0]       A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [9:0]        A_BIST_ADDR,
  input  logic [31:0]       A_BIST_DIN,
  input  logic [31:0]       A_BIST_BM
);

  logic [31:0] memory [0:1023];

  // one stuck-at cell, planted by the testbench
  logic stuck_enable = 1'b0;
  int   stuck_address = 0;
  int   stuck_bit = 0;
  logic stuck_value = 1'b0;

  // port A, with the test inputs selected by A_BIST_EN
  logic             a_men;
  logic             a_wen;
  logic             a_ren;
  logic [9:0]       a_addr;
  logic [31:0]      a_din;
  logic [31:0]      a_bm;
  logic [31:0]      a_word;

  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  always_comb begin
    a_word = memory[a_addr];
    if (stuck_enable && (a_addr == stuck_address)) begin
      a_word[stuck_bit] = stuck_value;
    end
  end

  always @(posedge A_CLK) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end
    if (a_men && a_ren) begin
      A_DOUT <= a_word;
    end
  end

endmodule
