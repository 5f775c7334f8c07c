module cdc_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  output logic        wr_soft_reset,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_overflow,
  input  logic        fe_reset_request,
  output logic        fe_reset_active
);
  assign wr_soft_reset = 1'b0;
  assign rd_valid = 1'b0;
  assign rd_data = '0;
  assign rd_overflow = 1'b0;
  assign fe_reset_active = 1'b0;
endmodule
