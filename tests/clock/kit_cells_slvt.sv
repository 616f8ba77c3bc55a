// ============================================================================
// kit_cells_slvt.sv  SLVT clock cells on the kit's RVT models
// ============================================================================

// The kit ships Verilog models for its RVT cells only. The SLVT cells have
// the same functions and pins, so each one here wraps its RVT model.

module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule

module OR2x2_ASAP7_75t_SL (
  output Y,
  input  A,
  input  B
);

  OR2x2_ASAP7_75t_R u_cell (
    .Y (Y),
    .A (A),
    .B (B)
  );

endmodule

module AO22x2_ASAP7_75t_SL (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  AO22x2_ASAP7_75t_R u_cell (
    .Y  (Y),
    .A1 (A1),
    .A2 (A2),
    .B1 (B1),
    .B2 (B2)
  );

endmodule
