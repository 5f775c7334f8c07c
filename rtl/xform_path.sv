module xform_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        pass_start,
  input  logic [2:0]  pass_kind,
  input  logic [3:0]  pass_index,
  input  logic [10:0] doppler,
  output logic        pass_done,
  output logic        cap_read_request,
  output logic [9:0]  cap_read_address,
  input  logic        cap_read_taken,
  input  logic [31:0] cap_rdata,
  output logic [9:0]  tw_index,
  output logic        tw_inverse,
  input  logic [31:0] twiddle,
  output logic        bank0_ren,
  output logic [9:0]  bank0_raddr,
  output logic        bank0_wen,
  output logic [9:0]  bank0_waddr,
  output logic [31:0] bank0_wdata,
  input  logic [31:0] bank0_rdata,
  output logic        bank1_ren,
  output logic [9:0]  bank1_raddr,
  output logic        bank1_wen,
  output logic [9:0]  bank1_waddr,
  output logic [31:0] bank1_wdata,
  input  logic [31:0] bank1_rdata,
  output logic        spec_men,
  output logic        spec_wen,
  output logic        spec_ren,
  output logic [9:0]  spec_addr,
  output logic [63:0] spec_wdata,
  input  logic [63:0] spec_rdata,
  output logic        rep_ren,
  output logic [9:0]  rep_addr,
  input  logic [63:0] rep_rdata,
  output logic        out_valid,
  output logic [9:0]  out_index,
  output logic [31:0] out_low,
  output logic [31:0] out_high,
  output logic [5:0]  out_exponent
);
  assign pass_done = 1'b0;
  assign cap_read_request = 1'b0;
  assign cap_read_address = '0;
  assign tw_index = '0;
  assign tw_inverse = 1'b0;
  assign bank0_ren = 1'b0;
  assign bank0_raddr = '0;
  assign bank0_wen = 1'b0;
  assign bank0_waddr = '0;
  assign bank0_wdata = '0;
  assign bank1_ren = 1'b0;
  assign bank1_raddr = '0;
  assign bank1_wen = 1'b0;
  assign bank1_waddr = '0;
  assign bank1_wdata = '0;
  assign spec_men = 1'b0;
  assign spec_wen = 1'b0;
  assign spec_ren = 1'b0;
  assign spec_addr = '0;
  assign spec_wdata = '0;
  assign rep_ren = 1'b0;
  assign rep_addr = '0;
  assign out_valid = 1'b0;
  assign out_index = '0;
  assign out_low = '0;
  assign out_high = '0;
  assign out_exponent = '0;
endmodule
