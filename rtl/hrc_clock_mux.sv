// Domain root clock mux

module hrc_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // The kit has no MUX2, so the mux is built from fixed cells. Both clocks then
  // reach clk_out through positive-unate arcs of one named cell, which the
  // constraints and the clock tree use as the domain root.
  INVx1_ASAP7_75t_R select_inverter (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R select_gate (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
