module scan_gate (
  input  logic chain,
  input  logic test_mode,
  output logic scan_out
);

  // the chain's last flop drives the pad only in test mode
  sg13g2_and2_1 u_cell (
    .A (chain),
    .B (test_mode),
    .X (scan_out)
  );

endmodule
