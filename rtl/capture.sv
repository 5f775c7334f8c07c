module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [32:0] fifo_data,
  output logic        fifo_pop,
  input  logic        fifo_overflow,
  input  logic        fe_reset_active,
  input  logic        bist_hold,
  output logic        quiet,
  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        read_taken,
  output logic        block_ready,
  output logic [31:0] block_count,
  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [9:0]  ram_addr,
  output logic [31:0] ram_wdata_u,
  output logic [31:0] ram_wdata_l,
  output logic [31:0] ram_wmask
);
  assign fifo_pop = 1'b0;
  assign quiet = 1'b1;
  assign read_taken = 1'b0;
  assign block_ready = 1'b0;
  assign block_count = '0;
  assign ram_men = 1'b0;
  assign ram_wen = 1'b0;
  assign ram_ren = 1'b0;
  assign ram_addr = '0;
  assign ram_wdata_u = '0;
  assign ram_wdata_l = '0;
  assign ram_wmask = '0;
endmodule
