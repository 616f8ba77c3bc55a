// ============================================================================
// tfe_parser.sv  Tile-list fetch, entry parse and canvas numbering
// ============================================================================

module tfe_parser (
  input  logic         clk,
  input  logic         rst,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic         start_viewport,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  cfg_list_addr,
  input  logic [39:0]  cfg_canvas_base,
  input  logic [23:0]  cfg_canvas_pitch,
  input  logic [15:0]  cfg_tile_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  cfg_tile_height,
  input  logic [10:0]  cfg_canvas_columns,

  output logic         list_req_valid,
  input  logic         list_req_ready,
  output logic [39:0]  list_req_addr,
  output logic [2:0]   list_req_beats,
  input  logic         list_beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] list_beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [9:0]   entry_index,
  output logic [7:0]   entry_anchor,
  output logic [7:0]   entry_row,
  output logic [7:0]   entry_col,
  output logic         entry_cdf_reset,
  output logic [15:0]  entry_size,
  output logic [9:0]   entry_slot,
  output logic [39:0]  entry_origin,

  output logic [10:0]  tile_count,
  output logic         tile_count_valid,
  output logic         parser_busy
);

  // Reserved entry bits are not stored: index, anchor, row, column, CDF reset
  // and size make 51 bits, two entries to a buffer beat.
  localparam int ENTRY_BITS = 51;

  // Two four-beat bursts in flight keep full rate over a long read latency
  localparam int LIST_BEATS = 8;

  // --------------------------------------------------------------------------
  // Viewport state
  // --------------------------------------------------------------------------

  logic        active;
  logic        header_wait;
  logic [10:0] entries_left;
  logic [10:0] beats_left;
  logic        emit;
  logic        beat_done;
  logic        start;

  assign start = start_viewport & !active & !abort;

  // --------------------------------------------------------------------------
  // List requests
  // --------------------------------------------------------------------------

  logic [35:0] next_beat;
  logic        request_valid;
  logic [2:0]  request_beats;
  logic [3:0]  reserved;
  logic [2:0]  boundary_beats;
  logic [2:0]  burst_beats;
  logic        burst_fits;
  logic        request_load;
  logic        request_taken;

  // burst size limits
  assign boundary_beats = (next_beat[7:2] == 6'h3f) ? (3'd4 - {1'b0, next_beat[1:0]}) : 3'd4;
  assign burst_beats    = (beats_left < {8'd0, boundary_beats}) ? beats_left[2:0] : boundary_beats;
  assign burst_fits     = ({1'b0, reserved} + {2'b00, burst_beats}) <= 5'(LIST_BEATS);

  assign request_load  = active & !header_wait & !request_valid & (beats_left != '0) & burst_fits;
  assign request_taken = request_valid & list_req_ready;

  assign list_req_valid = request_valid;
  assign list_req_addr  = {next_beat, 4'b0000};
  assign list_req_beats = request_beats;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      request_valid <= 1'b0;
      request_beats <= 3'd1;
    end else if (start) begin
      request_valid <= 1'b1;
      request_beats <= 3'd1;
    end else if (request_load) begin
      request_valid <= 1'b1;
      request_beats <= burst_beats;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_beat <= cfg_list_addr[39:4];
    end else if (request_taken) begin
      next_beat <= next_beat + 36'(request_beats);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (request_load ? {1'b0, burst_beats} : 4'd0) - {3'd0, beat_done};
    end
  end

  // --------------------------------------------------------------------------
  // Header and counts
  // --------------------------------------------------------------------------

  logic        header_in;
  logic        beat_in;
  logic [10:0] header_count;

  assign header_count = list_beat_data[10:0];
  assign header_in    = header_wait & list_beat_valid;
  assign beat_in      = active & !header_wait & list_beat_valid;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      active           <= 1'b0;
      header_wait      <= 1'b0;
      tile_count_valid <= 1'b0;
    end else if (start) begin
      active           <= 1'b1;
      header_wait      <= 1'b1;
      tile_count_valid <= 1'b0;
    end else if (header_in) begin
      active           <= header_count != '0;
      header_wait      <= 1'b0;
      tile_count_valid <= 1'b1;
    end else if (emit & (entries_left == 11'd1)) begin
      active           <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      tile_count <= '0;
    end else if (header_in) begin
      tile_count <= header_count;
    end
  end

  always_ff @(posedge clk) begin
    if (header_in) begin
      entries_left <= header_count;
      beats_left   <= 11'((12'(header_count) + 12'd1) >> 1);
    end else begin
      if (emit) begin
        entries_left <= entries_left - 11'd1;
      end
      if (request_load) begin
        beats_left <= beats_left - 11'(burst_beats);
      end
    end
  end

  // --------------------------------------------------------------------------
  // List buffer
  // --------------------------------------------------------------------------

  logic [2*ENTRY_BITS-1:0] buffer [LIST_BEATS];
  logic [2:0]              write_ptr;
  logic [2:0]              read_ptr;
  logic [3:0]              fill;
  logic                    half;
  logic [ENTRY_BITS-1:0]   head;

  logic [ENTRY_BITS-1:0]   entry_low;
  logic [ENTRY_BITS-1:0]   entry_high;

  assign entry_low  = {list_beat_data[63:48], list_beat_data[40:16], list_beat_data[9:0]};
  assign entry_high = {list_beat_data[127:112], list_beat_data[104:80], list_beat_data[73:64]};

  always_ff @(posedge clk) begin
    if (beat_in) begin
      buffer[write_ptr] <= {entry_high, entry_low};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort | start) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      half      <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {2'd0, beat_in};
      read_ptr  <= read_ptr + {2'd0, beat_done};
      fill      <= fill + {3'd0, beat_in} - {3'd0, beat_done};
      if (emit) begin
        half <= !beat_done;
      end
    end
  end

  assign head = half ? buffer[read_ptr][2*ENTRY_BITS-1:ENTRY_BITS] : buffer[read_ptr][ENTRY_BITS-1:0];

  // --------------------------------------------------------------------------
  // Row stride by shift and add
  // --------------------------------------------------------------------------

  logic [31:0] stride;
  logic [31:0] multiplicand;
  logic [11:0] multiplier;
  logic        stride_ready;
  logic [35:0] origin;
  logic [35:0] row_next;
  logic [10:0] columns_left;
  logic [9:0]  slot;
  logic        row_end;

  // stride and origins are kept in 16-byte units
  always_ff @(posedge clk) begin
    if (rst) begin
      multiplier   <= '0;
      stride_ready <= 1'b0;
    end else if (start) begin
      multiplier   <= cfg_tile_height;
      stride_ready <= 1'b0;
    end else if (multiplier != '0) begin
      multiplier   <= multiplier >> 1;
    end else begin
      stride_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stride       <= '0;
      multiplicand <= {12'd0, cfg_canvas_pitch[23:4]};
    end else if (multiplier != '0) begin
      if (multiplier[0]) begin
        stride <= stride + multiplicand;
      end
      multiplicand <= multiplicand << 1;
    end
  end

  // canvas numbering
  assign row_end = columns_left == '0;

  always_ff @(posedge clk) begin
    if (start) begin
      slot         <= '0;
      columns_left <= cfg_canvas_columns - 11'd1;
      origin       <= cfg_canvas_base[39:4];
    end else if (emit) begin
      slot <= slot + 10'd1;
      if (row_end) begin
        columns_left <= cfg_canvas_columns - 11'd1;
        origin       <= row_next;
      end else begin
        columns_left <= columns_left - 11'd1;
        origin       <= origin + 36'(cfg_tile_width[15:4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiplier == '0 & !stride_ready) begin
      row_next <= origin + 36'(stride);
    end else if (emit & row_end) begin
      row_next <= row_next + 36'(stride);
    end
  end

  // --------------------------------------------------------------------------
  // Entry output
  // --------------------------------------------------------------------------

  assign emit      = active & !header_wait & (fill != '0) & stride_ready & (!entry_valid | entry_ready);
  assign beat_done = emit & (half | (entries_left == 11'd1));

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      entry_valid <= 1'b0;
    end else if (emit) begin
      entry_valid <= 1'b1;
    end else if (entry_ready) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      {entry_size, entry_cdf_reset, entry_col, entry_row, entry_anchor, entry_index} <= head;
      entry_slot   <= slot;
      entry_origin <= {origin, 4'b0000};
    end
  end

  assign parser_busy = active | entry_valid;

endmodule
