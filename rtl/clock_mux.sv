// ----------------------------------------------------------------------
// clock_mux.sv: core or scan clock select
// ----------------------------------------------------------------------

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no clock mux. An AND-OR cell is glitch free here because
  // select changes only while both clocks are stopped.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
