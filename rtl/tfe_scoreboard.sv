// ============================================================================
// tfe_scoreboard.sv  Tile done bits, canvas completion and events
// ============================================================================

module tfe_scoreboard (
  input  logic        test_enable,
  input  logic        clk,
  input  logic        rst,
  input  logic        abort,
  input  logic        table_busy,
  input  logic        start_viewport,
  input  logic [10:0] tile_count,
  input  logic        tile_count_valid,

  input  logic        done_valid,
  input  logic [9:0]  done_slot,
  input  logic        done_error,
  output logic        done_pop,

  input  logic [1:0]  fab_error_toggle,
  input  logic        fabric_flush,

  input  logic        parser_busy,
  input  logic        dispatch_busy,
  input  logic        reassembly_busy,
  input  logic        gather_busy,

  output logic        viewport_busy,
  output logic        canvas_complete,
  output logic [10:0] done_count,
  output logic        event_aborted,
  output logic        event_read_error,
  output logic        event_write_error
);

  // ==========================================================================
  // Completions
  // ==========================================================================

  // A completion with a write error still counts as acknowledged, because
  // the error itself is reported through the write error toggle.
  logic          mark_valid;
  logic [9:0]    mark_slot;
  logic [1023:0] done_bits;
  logic          mark_new;

  assign done_pop = done_valid;
  assign mark_new = mark_valid & !done_bits[mark_slot];

  always_ff @(posedge clk) begin
    if (rst | start_viewport) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    mark_slot <= done_slot;
  end

  always_ff @(posedge clk) begin
    if (rst | start_viewport) begin
      done_count <= '0;
    end else if (mark_new) begin
      done_count <= done_count + 11'd1;
    end
  end

  // Done bits in groups of 16, each group's clock gated. The group opens on
  // any mark in it, since setting a bit that is already set changes nothing.
  for (genvar group = 0; group < 64; group++) begin : g_done
    logic group_clk;
    logic group_mark;

    assign group_mark = mark_valid & (mark_slot[9:4] == 6'(group));

    tfe_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (rst | start_viewport | group_mark),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst | start_viewport) begin
        done_bits[group*16 +: 16] <= '0;
      end else if (group_mark) begin
        done_bits[group*16 +: 16] <= done_bits[group*16 +: 16] | (16'd1 << mark_slot[3:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start_viewport) begin
      canvas_complete <= 1'b0;
    end else begin
      canvas_complete <= tile_count_valid & (done_count == tile_count);
    end
  end

  // ==========================================================================
  // Viewport state
  // ==========================================================================

  logic aborting;
  logic drained;

  assign drained = !(parser_busy | dispatch_busy | reassembly_busy | gather_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      viewport_busy <= 1'b0;
      aborting      <= 1'b0;
      event_aborted <= 1'b0;
    end else begin
      event_aborted <= abort & table_busy;
      if (start_viewport) begin
        viewport_busy <= 1'b1;
        aborting      <= 1'b0;
      end else if (viewport_busy) begin
        if (aborting & drained) begin
          viewport_busy <= 1'b0;
          aborting      <= 1'b0;
          event_aborted <= 1'b1;
        end else if (abort) begin
          aborting <= 1'b1;
        end else if (!aborting & canvas_complete) begin
          viewport_busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Fabric error events
  // ==========================================================================

  // Edges are taken one cycle after the synchronizer, so that a toggle reset
  // by the fabric cannot be seen before the fabric flush that goes with it.
  logic [1:0] error_sync;
  logic [1:0] error_delay;
  logic [1:0] error_seen;

  tfe_sync #(.WIDTH(2)) u_error_sync (
    .clk (clk),
    .d   (fab_error_toggle),
    .q   (error_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      error_delay       <= error_sync;
      error_seen        <= error_sync;
      event_read_error  <= 1'b0;
      event_write_error <= 1'b0;
    end else begin
      error_delay       <= error_sync;
      error_seen        <= error_delay;
      event_read_error  <= !fabric_flush & (error_delay[0] ^ error_seen[0]);
      event_write_error <= !fabric_flush & (error_delay[1] ^ error_seen[1]);
    end
  end

endmodule
