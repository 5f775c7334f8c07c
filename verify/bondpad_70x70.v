// the bond pad is metal alone
module bondpad_70x70 (
  inout wire pad
);
endmodule
