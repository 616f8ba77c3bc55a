// ============================================================================
// tfe_dispatch.sv  Pipe contexts, tokens and payload streams
// ============================================================================

module tfe_dispatch #(
  parameter int CONTEXT_DEPTH = 4
) (
  input  logic           test_enable,
  input  logic           clk,
  input  logic           rst,
  input  logic           abort,

  input  logic           ctx_valid,
  output logic           ctx_ready,
  input  logic [7:0]     ctx_anchor,
  input  logic [7:0]     ctx_row,
  input  logic [7:0]     ctx_col,
  input  logic           ctx_cdf_reset,
  input  logic [15:0]    ctx_size,
  input  logic [9:0]     ctx_slot,
  input  logic [39:0]    ctx_origin,
  input  logic [39:0]    ctx_addr,

  output logic [7:0]     fetch_valid,
  output logic [319:0]   fetch_addr,
  output logic [127:0]   fetch_size,
  input  logic [7:0]     fetch_done,
  output logic [7:0]     credit_return,
  input  logic [7:0]     buf_written,

  output logic [7:0]     buf_read,
  output logic [63:0]    buf_raddr,
  input  logic [7:0]     buf_read_accept,
  input  logic [1023:0]  buf_rdata,

  output logic [7:0]     pipe_tok_valid,
  input  logic [7:0]     pipe_tok_ready,
  output logic [7:0]     pipe_tok_cdf_reset,
  output logic [63:0]    pipe_tok_anchor,
  output logic [63:0]    pipe_tok_row,
  output logic [63:0]    pipe_tok_col,

  output logic [7:0]     pipe_pay_valid,
  input  logic [7:0]     pipe_pay_ready,
  output logic [7:0]     pipe_pay_last,
  output logic [511:0]   pipe_pay_data,
  output logic [23:0]    pipe_pay_bytes,

  output logic [7:0]     tile_push,
  output logic [79:0]    tile_slot,
  output logic [319:0]   tile_origin,
  input  logic [7:0]     tile_room,

  output logic           dispatch_busy
);

  localparam int PIPES         = 8;
  localparam int POINTER_WIDTH = $clog2(CONTEXT_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(CONTEXT_DEPTH + 1);
  localparam int QUEUE_DEPTH   = 4;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_TOKEN,
    PHASE_PAYLOAD
  } phase_t;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(CONTEXT_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Context assignment
  // ==========================================================================

  logic [PIPES-1:0] pipe_free;
  logic [PIPES-1:0] assign_pick;
  logic [2:0]       assign_index;
  logic [2:0]       assign_last;
  logic             assign_take;

  // round robin from the pipe after the last one given a context
  always_comb begin
    logic [2:0] candidate;
    assign_pick  = '0;
    assign_index = assign_last;
    for (int step = 1; step <= PIPES; step++) begin
      candidate = assign_last + 3'(step);
      if ((assign_pick == '0) && pipe_free[candidate]) begin
        assign_pick[candidate] = 1'b1;
        assign_index           = candidate;
      end
    end
  end

  // Contexts offered during an abort are taken and dropped.
  assign ctx_ready   = abort | (pipe_free != '0);
  assign assign_take = ctx_valid & !abort & (pipe_free != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      assign_last <= 3'(PIPES - 1);
    end else if (assign_take) begin
      assign_last <= assign_index;
    end
  end

  // ==========================================================================
  // Pipes
  // ==========================================================================

  logic [PIPES-1:0] pipe_busy;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe

    // ------------------------------------------------------------------------
    // Context queue
    // ------------------------------------------------------------------------

    logic [39:0]              context_addr   [CONTEXT_DEPTH];
    logic [15:0]              context_size   [CONTEXT_DEPTH];
    logic [7:0]               context_anchor [CONTEXT_DEPTH];
    logic [7:0]               context_row    [CONTEXT_DEPTH];
    logic [7:0]               context_col    [CONTEXT_DEPTH];
    logic                     context_cdf    [CONTEXT_DEPTH];
    logic [9:0]               context_slot   [CONTEXT_DEPTH];
    logic [35:0]              context_origin [CONTEXT_DEPTH];
    logic [POINTER_WIDTH-1:0] alloc_pointer;
    logic [POINTER_WIDTH-1:0] fetch_pointer;
    logic [POINTER_WIDTH-1:0] send_pointer;
    logic [COUNT_WIDTH-1:0]   used_count;
    logic [COUNT_WIDTH-1:0]   unfetched_count;
    logic                     allocate;
    logic                     fetch_advance;
    logic                     release_context;

    assign pipe_free[p]  = used_count < COUNT_WIDTH'(CONTEXT_DEPTH);
    assign allocate      = assign_take & assign_pick[p];
    assign fetch_advance = fetch_done[p] & (unfetched_count != '0);

    always_ff @(posedge clk) begin
      if (allocate) begin
        context_addr[alloc_pointer]   <= ctx_addr;
        context_size[alloc_pointer]   <= ctx_size;
        context_anchor[alloc_pointer] <= ctx_anchor;
        context_row[alloc_pointer]    <= ctx_row;
        context_col[alloc_pointer]    <= ctx_col;
        context_cdf[alloc_pointer]    <= ctx_cdf_reset;
        context_slot[alloc_pointer]   <= ctx_slot;
        context_origin[alloc_pointer] <= ctx_origin[39:4];
      end
    end

    always_ff @(posedge clk) begin
      if (rst | abort) begin
        alloc_pointer   <= '0;
        fetch_pointer   <= '0;
        send_pointer    <= '0;
        used_count      <= '0;
        unfetched_count <= '0;
      end else begin
        if (allocate) begin
          alloc_pointer <= advance(alloc_pointer);
        end
        if (fetch_advance) begin
          fetch_pointer <= advance(fetch_pointer);
        end
        if (release_context) begin
          send_pointer <= advance(send_pointer);
        end
        used_count      <= used_count + COUNT_WIDTH'(allocate) - COUNT_WIDTH'(release_context);
        unfetched_count <= unfetched_count + COUNT_WIDTH'(allocate) - COUNT_WIDTH'(fetch_advance);
      end
    end

    // oldest context not yet fetched
    assign fetch_valid[p]         = (unfetched_count != '0) & !abort;
    assign fetch_addr[p*40 +: 40] = context_addr[fetch_pointer];
    assign fetch_size[p*16 +: 16] = context_size[fetch_pointer];

    // ------------------------------------------------------------------------
    // Tile sequence
    // ------------------------------------------------------------------------

    phase_t      phase;
    logic        cancel;
    logic        token_load;
    logic        token_sent;
    logic        tile_finish;
    logic        token_valid;
    logic        token_cdf;
    logic [7:0]  token_anchor;
    logic [7:0]  token_row;
    logic [7:0]  token_col;
    logic [3:0]  send_offset;
    logic [15:0] send_size;
    logic [12:0] send_words;

    // words from the one holding the first byte to the one holding the last, minus 1
    assign send_offset = context_addr[send_pointer][3:0];
    assign send_size   = context_size[send_pointer];
    assign send_words  = 13'(({13'd0, send_offset} + {1'b0, send_size}) >> 4);

    // A single token register is the link's output, because the next token
    // waits for the previous payload's last beat.
    assign token_load = (phase == PHASE_IDLE) & (used_count != '0) & tile_room[p] & !abort;
    assign token_sent = token_valid & pipe_tok_ready[p];

    // A cancelled tile's entry was dropped with the queue, so it frees nothing.
    assign release_context = tile_finish & !cancel;

    always_ff @(posedge clk) begin
      if (rst) begin
        phase       <= PHASE_IDLE;
        cancel      <= 1'b0;
        token_valid <= 1'b0;
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (token_load) begin
              phase       <= PHASE_TOKEN;
              token_valid <= 1'b1;
            end
          end
          PHASE_TOKEN: begin
            if (token_sent) begin
              phase       <= PHASE_PAYLOAD;
              token_valid <= 1'b0;
            end
          end
          default: begin
            if (tile_finish) begin
              phase <= PHASE_IDLE;
            end
          end
        endcase
        if (tile_finish) begin
          cancel <= 1'b0;
        end else if (abort & (phase != PHASE_IDLE)) begin
          cancel <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (token_load) begin
        token_cdf    <= context_cdf[send_pointer];
        token_anchor <= context_anchor[send_pointer];
        token_row    <= context_row[send_pointer];
        token_col    <= context_col[send_pointer];
      end
    end

    assign pipe_tok_valid[p]         = token_valid;
    assign pipe_tok_cdf_reset[p]     = token_cdf;
    assign pipe_tok_anchor[p*8 +: 8] = token_anchor;
    assign pipe_tok_row[p*8 +: 8]    = token_row;
    assign pipe_tok_col[p*8 +: 8]    = token_col;

    // The reassembly entry goes in with the token, which is never withdrawn.
    // Canvas origins are 16-byte aligned.
    assign tile_push[p]            = token_load;
    assign tile_slot[p*10 +: 10]   = context_slot[send_pointer];
    assign tile_origin[p*40 +: 40] = {context_origin[send_pointer], 4'd0};

    // ------------------------------------------------------------------------
    // Buffer reads
    // ------------------------------------------------------------------------

    logic [7:0]  read_pointer;
    logic [8:0]  words_available;
    logic [12:0] words_left;
    logic        more_words;
    logic        in_flight;
    logic        credit;
    logic        read_request;
    logic        read_done;
    logic        queue_open;
    logic [3:0]  queue_valid;

    // A word is read only if the queue can take two beats from it and two from
    // any word in flight, even if the link takes none meanwhile.
    assign queue_open   = in_flight ? (queue_valid == '0) : !queue_valid[2];
    assign read_request = (phase == PHASE_PAYLOAD) & !cancel & !abort & more_words & (words_available != '0) & queue_open;
    assign read_done    = read_request & buf_read_accept[p];

    assign buf_read[p]         = read_request;
    assign buf_raddr[p*8 +: 8] = read_pointer;

    always_ff @(posedge clk) begin
      if (rst | abort) begin
        read_pointer    <= '0;
        words_available <= '0;
        in_flight       <= 1'b0;
        credit          <= 1'b0;
      end else begin
        if (read_done) begin
          read_pointer <= read_pointer + 8'd1;
        end
        words_available <= words_available + 9'(buf_written[p]) - 9'(read_done);
        in_flight       <= read_done;
        credit          <= read_done;
      end
    end

    // The gather clears its credits on an abort, so none are returned then.
    assign credit_return[p] = credit & !abort;

    always_ff @(posedge clk) begin
      if (rst) begin
        more_words <= 1'b0;
      end else if (token_load) begin
        more_words <= 1'b1;
      end else if (read_done & (words_left == '0)) begin
        more_words <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (token_load) begin
        words_left <= send_words;
      end else if (read_done & (words_left != '0)) begin
        words_left <= words_left - 13'd1;
      end
    end

    // ------------------------------------------------------------------------
    // Lane select
    // ------------------------------------------------------------------------

    // Beat k starts at byte (addr[3:0] + 8k) of the tile's words. It is sent
    // once the lane after its first lane has been read, so the carried lane
    // holds the high half of the previous word.
    logic [2:0]   shift;
    logic         start_high;
    logic [2:0]   last_bytes;
    logic [13:0]  beats_left;
    logic         first_word;
    logic         carry_pending;
    logic         last_queued;
    logic [63:0]  carry;
    logic [127:0] read_word;
    logic [191:0] window;
    logic [63:0]  carry_beat;
    logic [63:0]  low_beat;
    logic [63:0]  last_mask;
    logic         capture;
    logic         tail_step;
    logic         abort_beat;
    logic         beats_above_one;
    logic         beats_above_two;
    logic         beat_from_carry;
    logic         beat_from_low;
    logic         carry_next;
    logic         first_is_last;
    logic         second_is_last;
    logic         push_first;
    logic         push_second;
    logic [67:0]  first_entry;
    logic [67:0]  second_entry;

    assign read_word  = buf_rdata[p*128 +: 128];
    assign window     = {read_word, carry};
    assign carry_beat = window[8*shift +: 64];
    assign low_beat   = window[64 + 8*shift +: 64];

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        last_mask[8*b +: 8] = (3'(b) <= last_bytes) ? 8'hff : 8'h00;
      end
    end

    // The tail step sends a last beat that starts in the last word's high half.
    assign capture    = in_flight & !abort;
    assign tail_step  = (phase == PHASE_PAYLOAD) & !cancel & !abort & !more_words & !in_flight & carry_pending & !queue_valid[3];
    assign abort_beat = (phase == PHASE_PAYLOAD) & (cancel | abort) & !last_queued & !queue_valid[3];

    assign beats_above_one = beats_left > 14'd1;
    assign beats_above_two = beats_left > 14'd2;
    assign beat_from_carry = carry_pending;
    assign beat_from_low   = !(first_word & start_high) & (!carry_pending | beats_above_one);
    assign first_is_last   = (beat_from_carry | beat_from_low) & !beats_above_one;
    assign second_is_last  = beat_from_carry & beat_from_low & !beats_above_two;

    always_comb begin
      if (beat_from_carry & beat_from_low) begin
        carry_next = beats_above_two;
      end else if (beat_from_carry | beat_from_low) begin
        carry_next = beats_above_one;
      end else begin
        carry_next = 1'b1;
      end
    end

    // entries are {last, bytes - 1, data}
    always_comb begin
      if (abort_beat) begin
        first_entry = {1'b1, 3'd0, 64'd0};
      end else if (tail_step) begin
        first_entry = {1'b1, last_bytes, carry_beat & last_mask};
      end else if (first_is_last) begin
        first_entry = {1'b1, last_bytes, (beat_from_carry ? carry_beat : low_beat) & last_mask};
      end else begin
        first_entry = {1'b0, 3'd7, beat_from_carry ? carry_beat : low_beat};
      end
    end

    assign second_entry = second_is_last ? {1'b1, last_bytes, low_beat & last_mask} : {1'b0, 3'd7, low_beat};
    assign push_first   = abort_beat | tail_step | (capture & (beat_from_carry | beat_from_low));
    assign push_second  = capture & beat_from_carry & beat_from_low;

    always_ff @(posedge clk) begin
      if (token_load) begin
        shift      <= send_offset[2:0];
        start_high <= send_offset[3];
        last_bytes <= send_size[2:0];
        beats_left <= {1'b0, send_size[15:3]} + 14'd1;
      end else if (tail_step) begin
        beats_left <= '0;
      end else if (capture) begin
        beats_left <= beats_left - 14'(beat_from_carry) - 14'(beat_from_low);
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        carry <= read_word[127:64];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        first_word    <= 1'b0;
        carry_pending <= 1'b0;
        last_queued   <= 1'b0;
      end else if (token_load) begin
        first_word    <= 1'b1;
        carry_pending <= 1'b0;
        last_queued   <= 1'b0;
      end else begin
        if (capture) begin
          first_word    <= 1'b0;
          carry_pending <= carry_next;
        end else if (tail_step) begin
          carry_pending <= 1'b0;
        end
        if ((push_first & first_entry[67]) | (push_second & second_entry[67])) begin
          last_queued <= 1'b1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Payload queue
    // ------------------------------------------------------------------------

    // Entry 0 is the link output register. New beats fill the lowest free
    // entries, and the link's ready shifts the queue down. Each entry loads
    // on one enable, from its upstream neighbour or a new beat, and its clock
    // is gated in banks of at most 24 bits so that idle entries hold without
    // a multiplexer.
    logic [QUEUE_DEPTH-1:0][63:0] queue_data;
    logic [QUEUE_DEPTH-1:0][3:0]  queue_tag;
    logic [QUEUE_DEPTH-1:0][67:0] queue_above;
    logic [QUEUE_DEPTH-1:0][67:0] queue_next;
    logic [QUEUE_DEPTH-1:0]       queue_kept;
    logic [QUEUE_DEPTH-1:0]       queue_shift;
    logic [QUEUE_DEPTH-1:0]       queue_fill_first;
    logic [QUEUE_DEPTH-1:0]       queue_fill_second;
    logic [QUEUE_DEPTH-1:0]       queue_load;
    logic [QUEUE_DEPTH-1:0]       first_free;
    logic [QUEUE_DEPTH-1:0]       second_free;
    logic                         beat_pop;

    assign beat_pop          = queue_valid[0] & pipe_pay_ready[p];
    assign queue_kept        = beat_pop ? (queue_valid >> 1) : queue_valid;
    assign first_free        = ~queue_kept & {queue_kept[QUEUE_DEPTH-2:0], 1'b1};
    assign second_free       = ~{queue_kept[QUEUE_DEPTH-2:0], 1'b1} & {queue_kept[QUEUE_DEPTH-3:0], 2'b11};
    assign queue_shift       = beat_pop ? queue_kept : '0;
    assign queue_fill_first  = push_first ? first_free : '0;
    assign queue_fill_second = push_second ? second_free : '0;
    assign queue_load        = queue_shift | queue_fill_first | queue_fill_second;
    assign tile_finish       = beat_pop & queue_tag[0][3];

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      if (i < QUEUE_DEPTH - 1) begin : g_above
        assign queue_above[i] = {queue_tag[i+1], queue_data[i+1]};
      end else begin : g_top
        assign queue_above[i] = '0;
      end

      assign queue_next[i] = queue_shift[i] ? queue_above[i]
                           : queue_fill_first[i] ? first_entry : second_entry;

      // data in three banks
      for (genvar bank = 0; bank < 3; bank++) begin : g_bank
        localparam int LOW  = bank * 22;
        localparam int HIGH = (bank == 2) ? 64 : LOW + 22;

        logic bank_clk;

        tfe_clock_gate u_load_gate (
          .clk         (clk),
          .enable      (queue_load[i]),
          .test_enable (test_enable),
          .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
          queue_data[i][HIGH-1:LOW] <= queue_next[i][HIGH-1:LOW];
        end
      end

      // tag, cleared by reset
      logic tag_clk;

      tfe_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (rst | queue_load[i]),
        .test_enable (test_enable),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        if (rst) begin
          queue_tag[i] <= '0;
        end else begin
          queue_tag[i] <= queue_next[i][67:64];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_valid <= '0;
      end else begin
        queue_valid <= queue_kept | queue_fill_first | queue_fill_second;
      end
    end

    assign pipe_pay_valid[p]         = queue_valid[0];
    assign pipe_pay_last[p]          = queue_tag[0][3];
    assign pipe_pay_bytes[p*3 +: 3]  = queue_tag[0][2:0];
    assign pipe_pay_data[p*64 +: 64] = queue_data[0];

    assign pipe_busy[p] = (phase != PHASE_IDLE) | (used_count != '0);
  end

  assign dispatch_busy = pipe_busy != '0;

endmodule
