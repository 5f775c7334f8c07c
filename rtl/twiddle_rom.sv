module twiddle_rom (
  input  logic        clk,
  input  logic [9:0]  index,
  input  logic        inverse,
  output logic [31:0] twiddle
);
  assign twiddle = '0;
endmodule
