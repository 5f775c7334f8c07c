module regfile #(
  parameter int DOPPLER_BINS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        search_start,
  output logic        search_stop,
  output logic [7:0]  search_blocks,
  output logic [3:0]  search_stride,
  output logic [3:0]  search_phase,
  output logic [10:0] doppler_base,
  output logic [10:0] doppler_step,
  output logic [5:0]  grid_scale,
  input  logic        busy,
  input  logic        search_done,
  input  logic        search_error,
  input  logic [2:0]  error_cause,
  input  logic [31:0] start_block,
  input  logic [16:0] block_cycles,
  input  logic [31:0] block_count,
  input  logic [15:0] peak_value,
  input  logic [10:0] peak_phase,
  input  logic [2:0]  peak_bin,
  input  logic        fifo_overflow,
  output logic        fe_reset_request,
  input  logic        fe_reset_active,
  input  logic        bist_hold,
  output logic        quiet,
  output logic        host_grid_clock,
  output logic        host_mem_request,
  output logic        host_mem_write,
  output logic [2:0]  host_mem_select,
  output logic [9:0]  host_mem_addr,
  output logic [63:0] host_mem_wdata,
  input  logic [63:0] host_mem_rdata,
  input  logic        host_mem_ack,
  output logic        irq
);
  assign reg_rdata = '0;
  assign search_start = 1'b0;
  assign search_stop = 1'b0;
  assign search_blocks = '0;
  assign search_stride = '0;
  assign search_phase = '0;
  assign doppler_base = '0;
  assign doppler_step = '0;
  assign grid_scale = '0;
  assign fe_reset_request = 1'b0;
  assign quiet = 1'b1;
  assign host_grid_clock = 1'b0;
  assign host_mem_request = 1'b0;
  assign host_mem_write = 1'b0;
  assign host_mem_select = '0;
  assign host_mem_addr = '0;
  assign host_mem_wdata = '0;
  assign irq = 1'b0;
endmodule
