// ============================================================================
// tfe_reassembly.sv  Pixel pairing, canvas bursts and arbitration
// ============================================================================

module tfe_reassembly #(
  parameter int CONTEXT_DEPTH = 4
) (
  input  logic          test_enable,
  input  logic          clk,
  input  logic          rst,
  input  logic          abort,

  input  logic [7:0]    pipe_pix_valid,
  output logic [7:0]    pipe_pix_ready,
  input  logic [7:0]    pipe_pix_last,
  input  logic [511:0]  pipe_pix_data,

  input  logic [7:0]    tile_push,
  input  logic [79:0]   tile_slot,
  input  logic [319:0]  tile_origin,
  output logic [7:0]    tile_room,

  input  logic [23:0]   cfg_canvas_pitch,
  input  logic [15:0]   cfg_tile_width,

  output logic          canvas_write,
  output logic [2:0]    canvas_pipe,
  output logic [127:0]  canvas_data,
  input  logic [7:0]    region_room_one,
  input  logic [7:0]    region_room_two,

  output logic          burst_push,
  output logic [52:0]   burst_descriptor,
  input  logic          queue_room_one,
  input  logic          queue_room_two,

  output logic          reassembly_busy
);

  localparam int PIPES         = 8;
  localparam int POINTER_WIDTH = $clog2(CONTEXT_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(CONTEXT_DEPTH + 1);

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(CONTEXT_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // canvas geometry in 16-byte beats
  logic [11:0] width_beats;
  logic [19:0] pitch_beats;

  assign width_beats = cfg_tile_width[15:4];
  assign pitch_beats = cfg_canvas_pitch[23:4];

  logic [PIPES-1:0] candidate;
  logic [PIPES-1:0] grant;
  logic [PIPES-1:0] pipe_busy;
  logic [127:0]     pipe_pair          [PIPES];
  logic [35:0]      pipe_burst_address [PIPES];
  logic [2:0]       pipe_burst_length  [PIPES];
  logic [9:0]       pipe_slot          [PIPES];
  logic [PIPES-1:0] pipe_last;
  logic [PIPES-1:0] pipe_close;

  // Rooms count the beat that waits in the output register, since the grant
  // is one edge ahead of the write into the region.
  logic             out_valid;
  logic [PIPES-1:0] out_granted;
  logic [2:0]       out_pipe;
  logic             out_close;
  logic             queue_room;

  assign queue_room = (out_valid & out_close) ? queue_room_two : queue_room_one;

  // ==========================================================================
  // Pipes
  // ==========================================================================

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe

    logic discard;
    logic discard_hold;

    assign discard = abort | discard_hold;

    // ------------------------------------------------------------------------
    // Pixel intake and pairing
    // ------------------------------------------------------------------------

    // Beats queue in three entries, and entries 0 and 1 form the canvas beat.
    // The third entry takes the beat that arrives while a pair waits, so the
    // registered ready still allows one beat per cycle. Each entry loads on
    // one enable, from an entry above or the arriving beat, and its clock is
    // gated in banks of at most 24 bits.
    logic [2:0]       beat_valid;
    logic [2:0][64:0] beat_entry;
    logic [2:0][64:0] beat_above_one;
    logic [2:0][64:0] beat_above_two;
    logic [2:0][64:0] beat_next;
    logic [1:0]       beat_last;
    logic [2:0]       beat_kept;
    logic [2:0]       beat_valid_next;
    logic [2:0]       beat_shift_one;
    logic [2:0]       beat_shift_two;
    logic [2:0]       beat_load;
    logic [2:0]       arrive_slot;
    logic             intake_ready;
    logic             arrive;
    logic             pair_complete;
    logic             pair_last;
    logic             single;
    logic             take_one;
    logic             take_two;

    // entries are {last, data}
    assign beat_above_one = {65'd0, beat_entry[2:1]};
    assign beat_above_two = {130'd0, beat_entry[2]};
    for (genvar i = 0; i < 2; i++) begin : g_last
      assign beat_last[i] = beat_entry[i][64];
    end

    // A tile always has an even number of beats. A last beat in entry 0 still
    // closes the pair on its own, so that a faulty pipe cannot shift later tiles.
    assign single        = beat_last[0];
    assign pair_complete = beat_valid[0] & (beat_valid[1] | single);
    assign pair_last     = single | beat_last[1];
    assign take_one      = discard ? beat_valid[0] : (grant[p] & single);
    assign take_two      = !discard & grant[p] & !single;

    assign arrive          = pipe_pix_valid[p] & intake_ready;
    assign beat_kept       = take_two ? {2'b00, beat_valid[2]} : (take_one ? {1'b0, beat_valid[2:1]} : beat_valid);
    assign arrive_slot     = arrive ? (~beat_kept & {beat_kept[1:0], 1'b1}) : 3'b000;
    assign beat_valid_next = beat_kept | arrive_slot;
    assign beat_shift_two  = take_two ? beat_kept : 3'b000;
    assign beat_shift_one  = (!take_two & take_one) ? beat_kept : 3'b000;
    assign beat_load       = beat_shift_two | beat_shift_one | arrive_slot;

    always_ff @(posedge clk) begin
      if (rst) begin
        beat_valid   <= '0;
        intake_ready <= 1'b0;
      end else begin
        beat_valid   <= beat_valid_next;
        intake_ready <= !beat_valid_next[2];
      end
    end

    for (genvar i = 0; i < 3; i++) begin : g_entry
      assign beat_next[i] = beat_shift_two[i] ? beat_above_two[i]
                          : beat_shift_one[i] ? beat_above_one[i]
                          : {pipe_pix_last[p], pipe_pix_data[p*64 +: 64]};

      for (genvar bank = 0; bank < 3; bank++) begin : g_bank
        localparam int LOW  = bank * 22;
        localparam int HIGH = (bank == 2) ? 65 : LOW + 22;

        logic bank_clk;

        tfe_clock_gate u_load_gate (
          .clk         (clk),
          .enable      (beat_load[i]),
          .test_enable (test_enable),
          .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
          beat_entry[i][HIGH-1:LOW] <= beat_next[i][HIGH-1:LOW];
        end
      end
    end

    assign pipe_pix_ready[p] = intake_ready;

    // ------------------------------------------------------------------------
    // Tile queue
    // ------------------------------------------------------------------------

    logic [9:0]               queue_slot   [CONTEXT_DEPTH];
    logic [35:0]              queue_origin [CONTEXT_DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   queue_count;
    logic [COUNT_WIDTH-1:0]   queue_count_next;
    logic                     tile_pop;

    assign tile_pop         = (queue_count != '0) & ((grant[p] & pair_last) | (discard & beat_valid[0] & beat_last[0]));
    assign queue_count_next = queue_count + COUNT_WIDTH'(tile_push[p]) - COUNT_WIDTH'(tile_pop);
    assign tile_room[p]     = queue_count < COUNT_WIDTH'(CONTEXT_DEPTH);

    always_ff @(posedge clk) begin
      if (tile_push[p]) begin
        queue_slot[write_pointer]   <= tile_slot[p*10 +: 10];
        queue_origin[write_pointer] <= tile_origin[p*40+4 +: 36];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        queue_count   <= '0;
        discard_hold  <= 1'b0;
      end else begin
        if (tile_push[p]) begin
          write_pointer <= advance(write_pointer);
        end
        if (tile_pop) begin
          read_pointer <= advance(read_pointer);
        end
        queue_count  <= queue_count_next;
        discard_hold <= discard & (queue_count_next != '0);
      end
    end

    // ------------------------------------------------------------------------
    // Canvas address
    // ------------------------------------------------------------------------

    logic        started;
    logic [35:0] beat_address;
    logic [35:0] row_address;
    logic [11:0] column_left;
    logic [35:0] head_origin;
    logic [35:0] current_address;
    logic [35:0] current_row;
    logic [11:0] current_column;
    logic [35:0] next_row;

    assign head_origin     = queue_origin[read_pointer];
    assign current_address = started ? beat_address : head_origin;
    assign current_row     = started ? row_address : head_origin;
    assign current_column  = started ? column_left : width_beats - 12'd1;
    assign next_row        = current_row + 36'(pitch_beats);

    always_ff @(posedge clk) begin
      if (rst | discard) begin
        started <= 1'b0;
      end else if (grant[p]) begin
        started <= !pair_last;
      end
    end

    always_ff @(posedge clk) begin
      if (grant[p]) begin
        if (current_column == '0) begin
          beat_address <= next_row;
          row_address  <= next_row;
          column_left  <= width_beats - 12'd1;
        end else begin
          beat_address <= current_address + 36'd1;
          row_address  <= current_row;
          column_left  <= current_column - 12'd1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Bursts
    // ------------------------------------------------------------------------

    // A burst stays inside one row of one tile and one 128-byte window
    logic        burst_open;
    logic [2:0]  burst_beats;
    logic [35:0] burst_address;
    logic        closes;
    logic        region_room;

    assign closes      = pair_last | (current_column == '0) | (current_address[2:0] == 3'b111);
    assign region_room = out_granted[p] ? region_room_two[p] : region_room_one[p];

    always_ff @(posedge clk) begin
      if (rst | discard) begin
        burst_open <= 1'b0;
      end else if (grant[p]) begin
        burst_open <= !closes;
      end
    end

    always_ff @(posedge clk) begin
      if (grant[p]) begin
        burst_beats <= burst_open ? burst_beats + 3'd1 : 3'd1;
        if (!burst_open) begin
          burst_address <= current_address;
        end
      end
    end

    assign candidate[p]          = pair_complete & !discard & (queue_count != '0) & region_room
                                 & (!closes | queue_room);
    assign pipe_pair[p]          = {single ? 64'd0 : beat_entry[1][63:0], beat_entry[0][63:0]};
    assign pipe_burst_address[p] = burst_open ? burst_address : current_address;
    assign pipe_burst_length[p]  = burst_open ? burst_beats : 3'd0;
    assign pipe_slot[p]          = queue_slot[read_pointer];
    assign pipe_last[p]          = pair_last;
    assign pipe_close[p]         = closes;
    assign pipe_busy[p]          = (queue_count != '0) | (beat_valid != '0) | discard_hold;
  end

  // ==========================================================================
  // Canvas beat arbitration
  // ==========================================================================

  logic [127:0]     out_data;
  logic [35:0]      out_burst_address;
  logic [2:0]       out_burst_length;
  logic             out_last;
  logic [9:0]       out_slot;
  logic [2:0]       grant_last;
  logic [2:0]       grant_index;
  logic [PIPES-1:0] pick;
  logic [127:0]     pick_data;
  logic [35:0]      pick_burst_address;
  logic [2:0]       pick_burst_length;
  logic             pick_last;
  logic             pick_close;
  logic [9:0]       pick_slot;

  // round robin from the pipe after the last one granted
  always_comb begin
    logic [2:0] index;
    pick        = '0;
    grant_index = grant_last;
    for (int step = 1; step <= PIPES; step++) begin
      index = grant_last + 3'(step);
      if ((pick == '0) && candidate[index]) begin
        pick[index] = 1'b1;
        grant_index = index;
      end
    end
  end

  assign grant = pick;

  always_comb begin
    pick_data          = '0;
    pick_burst_address = '0;
    pick_burst_length  = '0;
    pick_last          = 1'b0;
    pick_close         = 1'b0;
    pick_slot          = '0;
    for (int p = 0; p < PIPES; p++) begin
      pick_data          = pick_data | (pick[p] ? pipe_pair[p] : '0);
      pick_burst_address = pick_burst_address | (pick[p] ? pipe_burst_address[p] : '0);
      pick_burst_length  = pick_burst_length | (pick[p] ? pipe_burst_length[p] : '0);
      pick_last          = pick_last | (pick[p] & pipe_last[p]);
      pick_close         = pick_close | (pick[p] & pipe_close[p]);
      pick_slot          = pick_slot | (pick[p] ? pipe_slot[p] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      out_granted <= '0;
    end else begin
      out_granted <= pick;
    end
  end

  assign out_valid = out_granted != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_last <= 3'(PIPES - 1);
    end else if (candidate != '0) begin
      grant_last <= grant_index;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate != '0) begin
      out_data          <= pick_data;
      out_pipe          <= grant_index;
      out_burst_address <= pick_burst_address;
      out_burst_length  <= pick_burst_length;
      out_last          <= pick_last;
      out_close         <= pick_close;
      out_slot          <= pick_slot;
    end
  end

  // The closing beat and its burst's descriptor go in by the same edge, so a
  // descriptor never reaches the fabric ahead of its data.
  assign canvas_write     = out_valid & !abort;
  assign canvas_pipe      = out_pipe;
  assign canvas_data      = out_data;
  assign burst_push       = out_valid & out_close & !abort;
  assign burst_descriptor = {out_burst_address, out_burst_length, out_pipe, out_last, out_slot};

  assign reassembly_busy = (pipe_busy != '0) | out_valid;

endmodule
