// ----------------------------------------------------------------------
// metal_rev_bit.sv: revision bit on a pair of kit tie cells
// ----------------------------------------------------------------------

module metal_rev_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic bit_value
);

  logic tie_high;
  logic tie_low;

  // Both ties are kept by synthesis, and the one left open is the spare
  // that a metal-only change moves the bit's load to.
  TIEHIx1_ASAP7_75t_R u_tiehi (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_R u_tielo (
    .L (tie_low)
  );

  assign bit_value = VALUE ? tie_high : tie_low;

endmodule
