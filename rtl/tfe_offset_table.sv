// ============================================================================
// tfe_offset_table.sv  Stored-tile offset build and lookup
// ============================================================================

module tfe_offset_table (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic         start_table,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  cfg_table_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   cfg_table_first,
  input  logic [10:0]  cfg_table_count,
  input  logic [31:0]  cfg_table_offset,
  input  logic [39:0]  cfg_payload_base,
  input  logic         start_viewport,

  output logic         size_req_valid,
  input  logic         size_req_ready,
  output logic [39:0]  size_req_addr,
  output logic [2:0]   size_req_beats,
  input  logic         size_beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] size_beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [9:0]   entry_index,
  input  logic [7:0]   entry_anchor,
  input  logic [7:0]   entry_row,
  input  logic [7:0]   entry_col,
  input  logic         entry_cdf_reset,
  input  logic [15:0]  entry_size,
  input  logic [9:0]   entry_slot,
  input  logic [39:0]  entry_origin,

  output logic         ctx_valid,
  input  logic         ctx_ready,
  output logic [7:0]   ctx_anchor,
  output logic [7:0]   ctx_row,
  output logic [7:0]   ctx_col,
  output logic         ctx_cdf_reset,
  output logic [15:0]  ctx_size,
  output logic [9:0]   ctx_slot,
  output logic [39:0]  ctx_origin,
  output logic [39:0]  ctx_addr,

  output logic         table_busy,
  output logic         table_done
);

  // anchor, row, column, CDF reset, size, slot, origin
  localparam int FIELD_BITS = 91;

  // --------------------------------------------------------------------------
  // Table load control
  // --------------------------------------------------------------------------

  logic        loading;
  logic        start;
  logic [35:0] next_beat;
  logic        request_valid;
  logic [2:0]  request_beats;
  logic [9:0]  beats_left;
  logic [9:0]  beats_owed;
  logic [10:0] words_left;
  logic [2:0]  boundary_beats;
  logic [2:0]  burst_beats;
  logic        request_load;
  logic        request_taken;
  logic        beat_in;
  logic        load_end;

  assign start      = start_table & !loading & !abort;
  assign beat_in    = loading & size_beat_valid;
  assign table_busy = loading;

  // Size beats are always taken at once by the adder pipeline below, so no
  // buffer room is counted for the size table.
  assign boundary_beats = (next_beat[7:2] == 6'h3f) ? (3'd4 - {1'b0, next_beat[1:0]}) : 3'd4;
  assign burst_beats    = (beats_left < {7'd0, boundary_beats}) ? beats_left[2:0] : boundary_beats;
  assign request_load   = loading & !request_valid & (beats_left != '0);
  assign request_taken  = request_valid & size_req_ready;

  assign size_req_valid = request_valid;
  assign size_req_addr  = {next_beat, 4'b0000};
  assign size_req_beats = request_beats;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      loading    <= 1'b0;
      table_done <= 1'b0;
    end else if (start) begin
      loading    <= cfg_table_count != '0;
      table_done <= cfg_table_count == '0;
    end else if (load_end) begin
      loading    <= 1'b0;
      table_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_beat  <= cfg_table_addr[39:4];
      beats_left <= 10'((12'(cfg_table_count) + 12'd3) >> 2);
      beats_owed <= 10'((12'(cfg_table_count) + 12'd3) >> 2);
      words_left <= cfg_table_count;
    end else begin
      if (request_load) begin
        request_beats <= burst_beats;
        beats_left    <= beats_left - 10'(burst_beats);
      end
      if (request_taken) begin
        next_beat <= next_beat + 36'(request_beats);
      end
      if (beat_in) begin
        beats_owed <= beats_owed - 10'd1;
        words_left <= words_left - 11'd4;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prefix sum, one beat of four sizes a cycle
  // --------------------------------------------------------------------------

  // stage A: pair sums
  logic [16:0] size0;
  logic [16:0] size1;
  logic [16:0] size2;
  logic [16:0] size3;
  logic        a_valid;
  logic        a_last;
  logic [3:0]  a_enable;
  logic [16:0] a_size0;
  logic [16:0] a_size2;
  logic [17:0] a_sum01;
  logic [17:0] a_sum23;

  assign size0 = size_beat_data[16:0];
  assign size1 = size_beat_data[48:32];
  assign size2 = size_beat_data[80:64];
  assign size3 = size_beat_data[112:96];

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= beat_in;
    end
  end

  always_ff @(posedge clk) begin
    a_last      <= beats_owed == 10'd1;
    a_enable[0] <= 1'b1;
    a_enable[1] <= words_left > 11'd1;
    a_enable[2] <= words_left > 11'd2;
    a_enable[3] <= words_left > 11'd3;
    a_size0     <= size0;
    a_size2     <= size2;
    a_sum01     <= {1'b0, size0} + {1'b0, size1};
    a_sum23     <= {1'b0, size2} + {1'b0, size3};
  end

  // stage B: partial sums, rotated so that lane m feeds bank m
  logic [18:0] partial [4];
  logic        b_valid;
  logic        b_last;
  logic [3:0]  b_enable;
  logic [18:0] b_partial [4];
  logic [18:0] b_total;
  logic [1:0]  first_lane;

  assign first_lane = cfg_table_first[1:0];
  assign partial[0] = '0;
  assign partial[1] = {2'b00, a_size0};
  assign partial[2] = {1'b0, a_sum01};
  assign partial[3] = {1'b0, a_sum01} + {2'b00, a_size2};

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_last  <= a_last;
    b_total <= {1'b0, a_sum01} + {1'b0, a_sum23};
  end

  for (genvar m = 0; m < 4; m++) begin : g_lane
    logic [1:0] source;
    assign source = 2'(m) - first_lane;
    always_ff @(posedge clk) begin
      b_partial[m] <= partial[source];
      b_enable[m]  <= a_enable[source];
    end
  end

  // stage C: running base and bank write registers
  logic [31:0] base;
  logic [9:0]  word;
  logic [9:0]  bank_word [4];
  logic [3:0]  below_first;
  logic [3:0]  c_write;
  logic [7:0]  c_addr [4];
  logic [31:0] c_data [4];
  logic        c_last;

  always_ff @(posedge clk) begin
    if (start) begin
      base <= cfg_table_offset;
      word <= {2'b00, cfg_table_first[9:2]};
    end else if (b_valid) begin
      base <= base + 32'(b_total);
      word <= word + 10'd1;
    end
  end

  // Index first + 4k + j lives in bank (first + j) % 4, so banks below the
  // first lane take their word from the next row.
  assign below_first = (4'd1 << first_lane) - 4'd1;

  for (genvar m = 0; m < 4; m++) begin : g_word
    assign bank_word[m] = word + {9'd0, below_first[m]};
  end

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      c_write <= '0;
      c_last  <= 1'b0;
    end else begin
      c_last <= b_valid & b_last;
      for (int m = 0; m < 4; m++) begin
        c_write[m] <= b_valid & b_enable[m] & (bank_word[m][9:8] == 2'b00);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      c_addr[m] <= bank_word[m][7:0];
      c_data[m] <= base + 32'(b_partial[m]);
    end
  end

  assign load_end = c_last;

  // --------------------------------------------------------------------------
  // Offset banks
  // --------------------------------------------------------------------------

  logic        lookup;
  logic [31:0] bank_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic read;
    assign read = lookup & (entry_index[1:0] == 2'(m));
    tfe_sram_256x32 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (c_write[m] | read),
      .write       (c_write[m]),
      .addr        (loading ? c_addr[m] : entry_index[9:2]),
      .wdata       (c_data[m]),
      .rdata       (bank_rdata[m])
    );
  end

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  logic [39:0]           payload_base;
  logic                  l_valid;
  logic [1:0]            l_bank;
  logic [FIELD_BITS-1:0] l_fields;
  logic [39:0]           l_addr;
  logic                  skid_valid;
  logic [FIELD_BITS-1:0] skid_fields;
  logic [39:0]           skid_addr;
  logic                  full;
  logic                  ctx_take;

  always_ff @(posedge clk) begin
    if (start_viewport) begin
      payload_base <= cfg_payload_base;
    end
  end

  // Two result slots: a lookup is started only while a slot stays free for it.
  assign full        = (ctx_valid & skid_valid) | (ctx_valid & l_valid) | (skid_valid & l_valid);
  assign entry_ready = !abort & !loading & (!full | ctx_ready);
  assign lookup      = entry_valid & entry_ready;
  assign ctx_take    = ctx_valid & ctx_ready;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    l_bank   <= entry_index[1:0];
    l_fields <= {entry_anchor, entry_row, entry_col, entry_cdf_reset, entry_size, entry_slot, entry_origin};
  end

  assign l_addr = payload_base + {8'd0, bank_rdata[l_bank]};

  // result slots
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      ctx_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!ctx_valid | ctx_take) begin
      ctx_valid  <= skid_valid | l_valid;
      skid_valid <= skid_valid & l_valid;
    end else if (l_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ctx_valid | ctx_take) begin
      if (skid_valid) begin
        {ctx_anchor, ctx_row, ctx_col, ctx_cdf_reset, ctx_size, ctx_slot, ctx_origin} <= skid_fields;
        ctx_addr <= skid_addr;
      end else begin
        {ctx_anchor, ctx_row, ctx_col, ctx_cdf_reset, ctx_size, ctx_slot, ctx_origin} <= l_fields;
        ctx_addr <= l_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l_valid) begin
      skid_fields <= l_fields;
      skid_addr   <= l_addr;
    end
  end

endmodule
