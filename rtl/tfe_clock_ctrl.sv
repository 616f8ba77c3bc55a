// ============================================================================
// tfe_clock_ctrl.sv  Clock switch and at-speed capture pulse pair
// ============================================================================

module tfe_clock_ctrl (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic trigger_toggle_q;
  logic trigger_sync;
  logic trigger_seen_q;
  logic shift_sync;
  logic gate_open_q;
  logic pulse_count_q;
  logic fast_enable;
  logic scan_clock;
  logic fast_clock;
  logic test_clock;
  logic functional_mode;

  // ---------------------------------------------------------------------------
  // Trigger
  // ---------------------------------------------------------------------------

  // Every capture edge of scan_clk flips the toggle. Shift clears it, which
  // also gives the non-scan flops a known state after the first shift edge.
  always_ff @(posedge scan_clk) begin
    if (scan_en || !scan_mode) begin
      trigger_toggle_q <= 1'b0;
    end else begin
      trigger_toggle_q <= ~trigger_toggle_q;
    end
  end

  tfe_sync u_trigger_sync (
    .clk (clk_in),
    .d   (trigger_toggle_q),
    .q   (trigger_sync)
  );

  tfe_sync u_shift_sync (
    .clk (clk_in),
    .d   (scan_en),
    .q   (shift_sync)
  );

  // ---------------------------------------------------------------------------
  // Pulse sequencer
  // ---------------------------------------------------------------------------

  // A toggle seen while the gate is open is consumed and dropped.
  always_ff @(posedge clk_in) begin
    trigger_seen_q <= trigger_sync;
    if (shift_sync) begin
      gate_open_q <= 1'b0;
      pulse_count_q <= 1'b0;
    end else if (gate_open_q) begin
      pulse_count_q <= ~pulse_count_q;
      if (pulse_count_q) begin
        gate_open_q <= 1'b0;
      end
    end else if (trigger_sync != trigger_seen_q) begin
      gate_open_q <= 1'b1;
    end
  end

  // Raw scan_en closes the fast gate at once, so a shift never sees a fast
  // pulse and case analysis on scan_en alone stops clk_in in shift.
  assign fast_enable = gate_open_q & ~scan_en;

  // ---------------------------------------------------------------------------
  // Clock cells
  // ---------------------------------------------------------------------------

  tfe_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_en),
    .test_enable (1'b0),
    .gated_clk   (scan_clock)
  );

  tfe_clock_gate u_fast_gate (
    .clk         (clk_in),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_clock)
  );

  OR2x2_ASAP7_75t_SL u_merge (
    .A (scan_clock),
    .B (fast_clock),
    .Y (test_clock)
  );

  assign functional_mode = ~scan_mode;

  AO22x2_ASAP7_75t_SL u_select (
    .A1 (clk_in),
    .A2 (functional_mode),
    .B1 (test_clock),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
