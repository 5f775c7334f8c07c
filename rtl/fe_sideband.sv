module fe_sideband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  output logic        out_valid,
  output logic        out_block_start,
  output logic [15:0] out_upper,
  output logic [15:0] out_lower
);
  assign out_valid = 1'b0;
  assign out_block_start = 1'b0;
  assign out_upper = '0;
  assign out_lower = '0;
endmodule
