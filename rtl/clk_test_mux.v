// =============================================================================
// clk_test_mux.v : scan clock select for one clock domain
// =============================================================================

module clk_test_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire test_mode,
  output wire clk_out
);

  wire test_mode_n;

  // Cells rather than inferred logic, so that the clock path keeps its shape
  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
