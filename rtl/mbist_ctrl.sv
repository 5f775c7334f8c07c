module mbist_ctrl #(
  parameter int MACROS = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              request,
  output logic              hold,
  output logic              active,
  input  logic              quiet,
  output logic              idle,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [9:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_compare,
  output logic              bist_expect,
  output logic              bist_clear,
  input  logic [MACROS-1:0] fail,
  output logic              done,
  output logic [MACROS-1:0] result
);
  assign hold = 1'b0;
  assign active = 1'b0;
  assign idle = 1'b1;
  assign bist_en = 1'b0;
  assign bist_men = 1'b0;
  assign bist_wen = 1'b0;
  assign bist_ren = 1'b0;
  assign bist_addr = '0;
  assign bist_data = 1'b0;
  assign bist_compare = 1'b0;
  assign bist_expect = 1'b0;
  assign bist_clear = 1'b0;
  assign done = 1'b0;
  assign result = '0;
endmodule
