module tap_ctrl #(
  parameter int MACROS = 11
) (
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              mbist_request,
  input  logic              mbist_done,
  input  logic [MACROS-1:0] mbist_result
);
  assign tdo = 1'b0;
  assign mbist_request = 1'b0;
endmodule
