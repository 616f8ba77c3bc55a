// ============================================================================
// tfe_gather.sv  Read burst issue and read-return beat steering
// ============================================================================

module tfe_gather (
  input  logic          clk,
  input  logic          rst,
  /* verilator lint_off SYMRSVDWORD */
  input  logic          abort,
  /* verilator lint_on SYMRSVDWORD */

  input  logic          list_req_valid,
  output logic          list_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   list_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]    list_req_beats,
  output logic          list_beat_valid,
  output logic [127:0]  list_beat_data,

  input  logic          size_req_valid,
  output logic          size_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   size_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]    size_req_beats,
  output logic          size_beat_valid,
  output logic [127:0]  size_beat_data,

  input  logic [7:0]    fetch_valid,
  input  logic [319:0]  fetch_addr,
  input  logic [127:0]  fetch_size,
  output logic [7:0]    fetch_done,
  input  logic [7:0]    credit_return,

  output logic [7:0]    buf_write,
  output logic [63:0]   buf_waddr,
  output logic [1023:0] buf_wdata,

  output logic          ar_push,
  input  logic          ar_room,
  output logic [39:0]   ar_addr,
  output logic [3:0]    ar_len,

  output logic          rr_pop,
  input  logic          rr_empty,
  input  logic [127:0]  rr_data,

  output logic          gather_busy
);

  localparam int         PIPES       = 8;
  localparam int         QUEUE_DEPTH = 64;
  localparam logic [3:0] DEST_LIST   = 4'd8;
  localparam logic [3:0] DEST_SIZE   = 4'd9;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_SETUP,
    FETCH_READY
  } fetch_state_t;

  // --------------------------------------------------------------------------
  // Issue arbitration
  // --------------------------------------------------------------------------

  logic             issue_valid;
  logic             can_issue;
  logic             grant_list;
  logic             grant_size;
  logic             grant_any;
  logic [PIPES-1:0] eligible;
  logic [PIPES-1:0] grant_pipe;
  logic [PIPES-1:0] rr_mask;
  logic [PIPES-1:0] masked;
  logic [PIPES-1:0] pick;
  logic [6:0]       queued;

  assign can_issue = !abort & (!issue_valid | ar_room) & !queued[6];

  // list and size-table bursts first, then pipes round robin
  assign grant_list = can_issue & list_req_valid;
  assign grant_size = can_issue & size_req_valid & !list_req_valid;

  assign masked = eligible & rr_mask;
  assign pick   = (masked != '0) ? (masked & (~masked + 1'b1)) : (eligible & (~eligible + 1'b1));

  assign grant_pipe = (can_issue & !list_req_valid & !size_req_valid) ? pick : '0;
  assign grant_any  = grant_list | grant_size | (grant_pipe != '0);

  assign list_req_ready = grant_list;
  assign size_req_ready = grant_size;

  // Mask keeps the pipes above the last one granted.
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      rr_mask <= '0;
    end else if (grant_pipe != '0) begin
      rr_mask <= ~((grant_pipe << 1) - 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Per-pipe payload fetch
  // --------------------------------------------------------------------------

  logic [35:0]      cursor [PIPES];
  logic [4:0]       burst  [PIPES];
  logic [PIPES-1:0] fetching;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    fetch_state_t state;
    logic         done;
    logic [12:0]  beats_left;
    logic         final_burst;
    logic [8:0]   credits;
    logic [12:0]  span;
    logic [4:0]   boundary;
    logic [4:0]   next_burst;

    // beats after the one that holds the first byte
    assign span = 13'(({13'd0, fetch_addr[p*40 +: 4]} + {1'b0, fetch_size[p*16 +: 16]}) >> 4);

    // up to 16 beats, never across 4 KiB
    assign boundary   = (cursor[p][7:4] == 4'hf) ? (5'd16 - {1'b0, cursor[p][3:0]}) : 5'd16;
    assign next_burst = (beats_left < 13'(boundary)) ? beats_left[4:0] : boundary;

    assign eligible[p] = (state == FETCH_READY) & (credits >= 9'(burst[p]));

    always_ff @(posedge clk) begin
      if (rst | abort) begin
        state <= FETCH_IDLE;
        done  <= 1'b0;
      end else begin
        done <= 1'b0;
        case (state)
          FETCH_IDLE: begin
            if (fetch_valid[p] & !done) begin
              state <= FETCH_SETUP;
            end
          end
          FETCH_SETUP: begin
            state <= FETCH_READY;
          end
          default: begin
            if (grant_pipe[p]) begin
              state <= final_burst ? FETCH_IDLE : FETCH_SETUP;
              done  <= final_burst;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      case (state)
        FETCH_IDLE: begin
          cursor[p]  <= fetch_addr[p*40+4 +: 36];
          beats_left <= span + 13'd1;
        end
        FETCH_SETUP: begin
          burst[p]    <= next_burst;
          final_burst <= beats_left <= 13'(boundary);
        end
        default: begin
          if (grant_pipe[p]) begin
            cursor[p]  <= cursor[p] + 36'(burst[p]);
            beats_left <= beats_left - 13'(burst[p]);
          end
        end
      endcase
    end

    // Credits count free words of the pipe buffer, reserved at issue.
    always_ff @(posedge clk) begin
      if (rst | abort) begin
        credits <= 9'd256;
      end else begin
        credits <= credits + {8'd0, credit_return[p]} - (grant_pipe[p] ? 9'(burst[p]) : 9'd0);
      end
    end

    assign fetch_done[p] = done;
    assign fetching[p]   = (state != FETCH_IDLE) | done;
  end

  // --------------------------------------------------------------------------
  // AR descriptor register
  // --------------------------------------------------------------------------

  logic [35:0] pick_beat;
  logic [3:0]  pick_last;
  logic [3:0]  pick_dest;
  logic [35:0] issue_beat;
  logic [3:0]  issue_last;

  always_comb begin
    pick_beat = '0;
    pick_last = '0;
    pick_dest = '0;
    if (grant_list) begin
      pick_beat = list_req_addr[39:4];
      pick_last = {1'b0, list_req_beats - 3'd1};
      pick_dest = DEST_LIST;
    end
    if (grant_size) begin
      pick_beat = size_req_addr[39:4];
      pick_last = {1'b0, size_req_beats - 3'd1};
      pick_dest = DEST_SIZE;
    end
    for (int p = 0; p < PIPES; p++) begin
      if (grant_pipe[p]) begin
        pick_beat = pick_beat | cursor[p];
        pick_last = pick_last | 4'(burst[p] - 5'd1);
        pick_dest = pick_dest | 4'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      issue_valid <= 1'b0;
    end else if (grant_any) begin
      issue_valid <= 1'b1;
    end else if (ar_room) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      issue_beat <= pick_beat;
      issue_last <= pick_last;
    end
  end

  assign ar_push = issue_valid & ar_room & !abort;
  assign ar_addr = {issue_beat, 4'b0000};
  assign ar_len  = issue_last;

  // --------------------------------------------------------------------------
  // Request-order queue
  // --------------------------------------------------------------------------

  logic [7:0] queue [QUEUE_DEPTH];
  logic [6:0] queue_write;
  logic [6:0] queue_read;
  logic       head_valid;
  logic [3:0] head_dest;
  logic [3:0] head_last;
  logic [3:0] head_beat;
  logic       head_end;
  logic       head_load;
  logic       queue_ready;

  always_ff @(posedge clk) begin
    if (grant_any) begin
      queue[queue_write[5:0]] <= {pick_dest, pick_last};
    end
  end

  assign queue_ready = queue_write != queue_read;
  assign rr_pop      = head_valid & !rr_empty & !abort;
  assign head_end    = rr_pop & (head_beat == head_last);
  assign head_load   = !head_valid | head_end;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      queue_write <= '0;
      queue_read  <= '0;
      queued      <= '0;
      head_valid  <= 1'b0;
      head_beat   <= '0;
    end else begin
      queue_write <= queue_write + {6'd0, grant_any};
      queued      <= queued + {6'd0, grant_any} - {6'd0, head_end};
      if (head_load) begin
        head_valid <= queue_ready;
        queue_read <= queue_read + {6'd0, queue_ready};
      end
      if (rr_pop) begin
        head_beat <= head_end ? 4'd0 : head_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {head_dest, head_last} <= queue[queue_read[5:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Beat steering
  // --------------------------------------------------------------------------

  logic [7:0]   write_ptr [PIPES];
  logic [127:0] table_data;

  for (genvar p = 0; p < PIPES; p++) begin : g_steer
    logic hit;
    assign hit = rr_pop & (head_dest == 4'(p));

    always_ff @(posedge clk) begin
      if (rst | abort) begin
        write_ptr[p] <= '0;
        buf_write[p] <= 1'b0;
      end else begin
        write_ptr[p] <= write_ptr[p] + {7'd0, hit};
        buf_write[p] <= hit;
      end
    end

    always_ff @(posedge clk) begin
      buf_waddr[p*8 +: 8] <= write_ptr[p];
    end
  end

  // The eight buffers take their write data from the table register. Four
  // copies of it, one per channel pair, stood here up to release 1.4's
  // first layout; synthesis found them equal from reset on, and as one
  // register with its fan-out buffered at layout they cost fewer cells.
  for (genvar p = 0; p < PIPES; p++) begin : g_wdata
    assign buf_wdata[p*128 +: 128] = table_data;
  end

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      list_beat_valid <= 1'b0;
      size_beat_valid <= 1'b0;
    end else begin
      list_beat_valid <= rr_pop & (head_dest == DEST_LIST);
      size_beat_valid <= rr_pop & (head_dest == DEST_SIZE);
    end
  end

  always_ff @(posedge clk) begin
    table_data <= rr_data;
  end

  assign list_beat_data = table_data;
  assign size_beat_data = table_data;

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign gather_busy = (fetching != '0) | issue_valid | (queued != '0) | (buf_write != '0)
                     | list_beat_valid | size_beat_valid;

endmodule
