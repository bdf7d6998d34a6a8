// One constant bit from its own tie cell, kept through synthesis and layout, so that a metal-only
// change can move the bit's load to the tie of the other value placed beside it.
module vce_tie_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (value)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (value)
    );
  end

endmodule
