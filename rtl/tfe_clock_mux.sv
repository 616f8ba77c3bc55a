// ============================================================================
// tfe_clock_mux.sv  Ring clock select for the test modes
// ============================================================================

module tfe_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  assign functional_mode = ~scan_mode;

  AO22x2_ASAP7_75t_SL u_select (
    .A1 (clk_in),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
