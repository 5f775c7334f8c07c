module tie_cell #(
  parameter bit VALUE = 1'b1
) (
  output logic tie
);

  // one kit tie cell, so that the pins it drives and the compaction that reads it share one net
  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (tie)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (tie)
    );
  end

endmodule
