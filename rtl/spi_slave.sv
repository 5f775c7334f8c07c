module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);
  assign spi_miso = 1'b0;
  assign reg_write = 1'b0;
  assign reg_read = 1'b0;
  assign reg_addr = '0;
  assign reg_wdata = '0;
endmodule
