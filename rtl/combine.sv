module combine #(
  parameter int DOPPLER_BINS = 4,
  localparam int GRID_MACROS = (DOPPLER_BINS + 1) / 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,
  input  logic [2:0]                bin,
  input  logic                      first_block,
  input  logic                      last_block,
  input  logic [5:0]                grid_scale,
  input  logic                      engine_owns,
  output logic                      idle,
  input  logic                      u_valid,
  input  logic [9:0]                u_index,
  input  logic [31:0]               u_low,
  input  logic [31:0]               u_high,
  input  logic [5:0]                u_exponent,
  input  logic [31:0]               l_low,
  input  logic [31:0]               l_high,
  input  logic [5:0]                l_exponent,
  input  logic                      engine_rep_ren,
  input  logic [9:0]                engine_rep_addr,
  input  logic                      host_request,
  input  logic                      host_write,
  input  logic [2:0]                host_select,
  input  logic [9:0]                host_addr,
  input  logic [63:0]               host_wdata,
  output logic [63:0]               host_rdata,
  output logic                      host_ack,
  output logic                      rep_men,
  output logic                      rep_wen,
  output logic                      rep_ren,
  output logic [9:0]                rep_addr,
  output logic [63:0]               rep_wdata,
  input  logic [63:0]               rep_rdata,
  output logic [GRID_MACROS-1:0]    grid_men,
  output logic [GRID_MACROS-1:0]    grid_wen,
  output logic [GRID_MACROS-1:0]    grid_ren,
  output logic [9:0]                grid_addr,
  output logic [63:0]               grid_wdata,
  output logic [63:0]               grid_wmask,
  input  logic [64*GRID_MACROS-1:0] grid_rdata,
  output logic [15:0]               peak_value,
  output logic [10:0]               peak_phase,
  output logic [2:0]                peak_bin
);
  assign idle = 1'b1;
  assign host_rdata = '0;
  assign host_ack = 1'b0;
  assign rep_men = 1'b0;
  assign rep_wen = 1'b0;
  assign rep_ren = 1'b0;
  assign rep_addr = '0;
  assign rep_wdata = '0;
  assign grid_men = '0;
  assign grid_wen = '0;
  assign grid_ren = '0;
  assign grid_addr = '0;
  assign grid_wdata = '0;
  assign grid_wmask = '0;
  assign peak_value = '0;
  assign peak_phase = '0;
  assign peak_bin = '0;
endmodule
