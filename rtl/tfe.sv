// ============================================================================
// tfe.sv  Tile front end top level
// ============================================================================

module tfe #(
  parameter int CONTEXT_DEPTH = 2
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         ring_rst_n,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // register ring
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_resp,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_resp,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic         ring_out_ready,
  output logic         ring_irq,

  // AXI4 read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI4 write
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // token link
  output logic [7:0]   pipe_tok_valid,
  input  logic [7:0]   pipe_tok_ready,
  output logic [7:0]   pipe_tok_cdf_reset,
  output logic [63:0]  pipe_tok_anchor,
  output logic [63:0]  pipe_tok_row,
  output logic [63:0]  pipe_tok_col,

  // payload link
  output logic [7:0]   pipe_pay_valid,
  input  logic [7:0]   pipe_pay_ready,
  output logic [7:0]   pipe_pay_last,
  output logic [511:0] pipe_pay_data,
  output logic [23:0]  pipe_pay_bytes,

  // pixel link
  input  logic [7:0]   pipe_pix_valid,
  output logic [7:0]   pipe_pix_ready,
  input  logic [7:0]   pipe_pix_last,
  input  logic [511:0] pipe_pix_data
);

  localparam int PIPES = 8;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_gclk;
  logic fab_gclk;
  logic ring_gclk;

  tfe_clock_ctrl u_core_clock (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (core_gclk)
  );

  tfe_clock_ctrl u_fabric_clock (
    .clk_in    (fab_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (fab_gclk)
  );

  tfe_clock_mux u_ring_clock (
    .clk_in    (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_gclk)
  );

  // --------------------------------------------------------------------------
  // Resets and flush handshakes
  // --------------------------------------------------------------------------

  logic       core_rst;
  logic       fab_rst;
  logic       ring_rst;
  logic       core_flush_req;
  logic       fab_flush_req;
  logic       ring_flush_req;
  logic [1:0] core_peer_flush;
  logic [1:0] core_flush_ack;
  logic [1:0] core_clear_shared;
  logic       fab_peer_flush;
  logic       fab_flush_ack;
  logic       fab_clear_shared;
  logic       ring_peer_flush;
  logic       ring_flush_ack;
  logic       ring_clear_shared;
  logic       read_drained;
  logic       write_drained;
  logic       ring_flush_done;

  // peer 0 is the fabric, peer 1 the ring
  tfe_reset_sync #(.PEERS(2)) u_core_reset (
    .clk          (core_gclk),
    .rst_pin_n    (core_rst_n),
    .rst          (core_rst),
    .flush_req    (core_flush_req),
    .peer_req     ({ring_flush_req, fab_flush_req}),
    .peer_ack     ({ring_flush_ack, fab_flush_ack}),
    .drained      (2'b11),
    .peer_flush   (core_peer_flush),
    .flush_ack    (core_flush_ack),
    .clear_shared (core_clear_shared)
  );

  tfe_reset_sync #(.PEERS(1)) u_fabric_reset (
    .clk          (fab_gclk),
    .rst_pin_n    (fab_rst_n),
    .rst          (fab_rst),
    .flush_req    (fab_flush_req),
    .peer_req     (core_flush_req),
    .peer_ack     (core_flush_ack[0]),
    .drained      (read_drained & write_drained),
    .peer_flush   (fab_peer_flush),
    .flush_ack    (fab_flush_ack),
    .clear_shared (fab_clear_shared)
  );

  tfe_reset_sync #(.PEERS(1)) u_ring_reset (
    .clk          (ring_gclk),
    .rst_pin_n    (ring_rst_n),
    .rst          (ring_rst),
    .flush_req    (ring_flush_req),
    .peer_req     (core_flush_req),
    .peer_ack     (core_flush_ack[1]),
    .drained      (ring_flush_done),
    .peer_flush   (ring_peer_flush),
    .flush_ack    (ring_flush_ack),
    .clear_shared (ring_clear_shared)
  );

  // the fabric's reset aborts the viewport
  logic abort;
  assign abort = core_peer_flush[0];

  logic core_hold;
  logic fab_hold;
  assign core_hold = core_rst | core_peer_flush[0];
  assign fab_hold  = fab_rst | fab_peer_flush;

  // --------------------------------------------------------------------------
  // Register ring node
  // --------------------------------------------------------------------------

  logic         start_viewport;
  logic         start_table;
  logic [39:0]  cfg_list_addr;
  logic [39:0]  cfg_table_addr;
  logic [9:0]   cfg_table_first;
  logic [10:0]  cfg_table_count;
  logic [31:0]  cfg_table_offset;
  logic [39:0]  cfg_payload_base;
  logic [39:0]  cfg_canvas_base;
  logic [23:0]  cfg_canvas_pitch;
  logic [15:0]  cfg_tile_width;
  logic [11:0]  cfg_tile_height;
  logic [10:0]  cfg_canvas_columns;
  logic         viewport_busy;
  logic         table_busy;
  logic         canvas_complete;
  logic         table_done;
  logic [10:0]  done_count;
  logic [10:0]  tile_count;
  logic         tile_count_valid;
  logic         event_aborted;
  logic         event_read_error;
  logic         event_write_error;

  tfe_ring_node u_ring_node (
    .test_enable        (scan_en),
    .ring_clk           (ring_gclk),
    .ring_rst           (ring_rst),
    .core_clk           (core_gclk),
    .core_rst           (core_rst),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_resp       (ring_in_resp),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_in_ready      (ring_in_ready),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_resp      (ring_out_resp),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .ring_out_ready     (ring_out_ready),
    .ring_irq           (ring_irq),
    .core_flush         (core_flush_req),
    .core_flush_done    (ring_flush_done),
    .start_viewport     (start_viewport),
    .start_table        (start_table),
    .cfg_list_addr      (cfg_list_addr),
    .cfg_table_addr     (cfg_table_addr),
    .cfg_table_first    (cfg_table_first),
    .cfg_table_count    (cfg_table_count),
    .cfg_table_offset   (cfg_table_offset),
    .cfg_payload_base   (cfg_payload_base),
    .cfg_canvas_base    (cfg_canvas_base),
    .cfg_canvas_pitch   (cfg_canvas_pitch),
    .cfg_tile_width     (cfg_tile_width),
    .cfg_tile_height    (cfg_tile_height),
    .cfg_canvas_columns (cfg_canvas_columns),
    .viewport_busy      (viewport_busy),
    .table_busy         (table_busy),
    .canvas_complete    (canvas_complete),
    .table_done         (table_done),
    .done_count         (done_count),
    .tile_count         (tile_count),
    .event_aborted      (event_aborted),
    .event_read_error   (event_read_error),
    .event_write_error  (event_write_error)
  );

  // --------------------------------------------------------------------------
  // Tile-list parser and offset table
  // --------------------------------------------------------------------------

  logic         list_req_valid;
  logic         list_req_ready;
  logic [39:0]  list_req_addr;
  logic [2:0]   list_req_beats;
  logic         list_beat_valid;
  logic [127:0] list_beat_data;
  logic         size_req_valid;
  logic         size_req_ready;
  logic [39:0]  size_req_addr;
  logic [2:0]   size_req_beats;
  logic         size_beat_valid;
  logic [127:0] size_beat_data;

  logic         entry_valid;
  logic         entry_ready;
  logic [9:0]   entry_index;
  logic [7:0]   entry_anchor;
  logic [7:0]   entry_row;
  logic [7:0]   entry_col;
  logic         entry_cdf_reset;
  logic [15:0]  entry_size;
  logic [9:0]   entry_slot;
  logic [39:0]  entry_origin;
  logic         parser_busy;

  tfe_parser u_parser (
    .clk                (core_gclk),
    .rst                (core_rst),
    .abort              (abort),
    .start_viewport     (start_viewport),
    .cfg_list_addr      (cfg_list_addr),
    .cfg_canvas_base    (cfg_canvas_base),
    .cfg_canvas_pitch   (cfg_canvas_pitch),
    .cfg_tile_width     (cfg_tile_width),
    .cfg_tile_height    (cfg_tile_height),
    .cfg_canvas_columns (cfg_canvas_columns),
    .list_req_valid     (list_req_valid),
    .list_req_ready     (list_req_ready),
    .list_req_addr      (list_req_addr),
    .list_req_beats     (list_req_beats),
    .list_beat_valid    (list_beat_valid),
    .list_beat_data     (list_beat_data),
    .entry_valid        (entry_valid),
    .entry_ready        (entry_ready),
    .entry_index        (entry_index),
    .entry_anchor       (entry_anchor),
    .entry_row          (entry_row),
    .entry_col          (entry_col),
    .entry_cdf_reset    (entry_cdf_reset),
    .entry_size         (entry_size),
    .entry_slot         (entry_slot),
    .entry_origin       (entry_origin),
    .tile_count         (tile_count),
    .tile_count_valid   (tile_count_valid),
    .parser_busy        (parser_busy)
  );

  logic         ctx_valid;
  logic         ctx_ready;
  logic [7:0]   ctx_anchor;
  logic [7:0]   ctx_row;
  logic [7:0]   ctx_col;
  logic         ctx_cdf_reset;
  logic [15:0]  ctx_size;
  logic [9:0]   ctx_slot;
  logic [39:0]  ctx_origin;
  logic [39:0]  ctx_addr;

  tfe_offset_table u_offset_table (
    .clk              (core_gclk),
    .test_enable      (scan_en),
    .rst              (core_rst),
    .abort            (abort),
    .start_table      (start_table),
    .start_viewport   (start_viewport),
    .cfg_table_addr   (cfg_table_addr),
    .cfg_table_first  (cfg_table_first),
    .cfg_table_count  (cfg_table_count),
    .cfg_table_offset (cfg_table_offset),
    .cfg_payload_base (cfg_payload_base),
    .size_req_valid   (size_req_valid),
    .size_req_ready   (size_req_ready),
    .size_req_addr    (size_req_addr),
    .size_req_beats   (size_req_beats),
    .size_beat_valid  (size_beat_valid),
    .size_beat_data   (size_beat_data),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry_index      (entry_index),
    .entry_anchor     (entry_anchor),
    .entry_row        (entry_row),
    .entry_col        (entry_col),
    .entry_cdf_reset  (entry_cdf_reset),
    .entry_size       (entry_size),
    .entry_slot       (entry_slot),
    .entry_origin     (entry_origin),
    .ctx_valid        (ctx_valid),
    .ctx_ready        (ctx_ready),
    .ctx_anchor       (ctx_anchor),
    .ctx_row          (ctx_row),
    .ctx_col          (ctx_col),
    .ctx_cdf_reset    (ctx_cdf_reset),
    .ctx_size         (ctx_size),
    .ctx_slot         (ctx_slot),
    .ctx_origin       (ctx_origin),
    .ctx_addr         (ctx_addr),
    .table_busy       (table_busy),
    .table_done       (table_done)
  );

  // --------------------------------------------------------------------------
  // Gather engine and read-side crossings
  // --------------------------------------------------------------------------

  logic [PIPES-1:0]     fetch_valid;
  logic [PIPES*40-1:0]  fetch_addr;
  logic [PIPES*16-1:0]  fetch_size;
  logic [PIPES-1:0]     fetch_done;
  logic [PIPES-1:0]     credit_return;
  logic [PIPES-1:0]     buf_write;
  logic [PIPES*8-1:0]   buf_waddr;
  logic [PIPES*128-1:0] buf_wdata;
  logic                 ar_push;
  logic                 ar_room;
  logic [39:0]          ar_addr;
  logic [3:0]           ar_len;
  logic                 rr_pop;
  logic                 rr_empty;
  logic [127:0]         rr_data;
  logic                 gather_busy;

  tfe_gather u_gather (
    .clk             (core_gclk),
    .rst             (core_rst),
    .abort           (abort),
    .list_req_valid  (list_req_valid),
    .list_req_ready  (list_req_ready),
    .list_req_addr   (list_req_addr),
    .list_req_beats  (list_req_beats),
    .list_beat_valid (list_beat_valid),
    .list_beat_data  (list_beat_data),
    .size_req_valid  (size_req_valid),
    .size_req_ready  (size_req_ready),
    .size_req_addr   (size_req_addr),
    .size_req_beats  (size_req_beats),
    .size_beat_valid (size_beat_valid),
    .size_beat_data  (size_beat_data),
    .fetch_valid     (fetch_valid),
    .fetch_addr      (fetch_addr),
    .fetch_size      (fetch_size),
    .fetch_done      (fetch_done),
    .credit_return   (credit_return),
    .buf_write       (buf_write),
    .buf_waddr       (buf_waddr),
    .buf_wdata       (buf_wdata),
    .ar_push         (ar_push),
    .ar_room         (ar_room),
    .ar_addr         (ar_addr),
    .ar_len          (ar_len),
    .rr_pop          (rr_pop),
    .rr_empty        (rr_empty),
    .rr_data         (rr_data),
    .gather_busy     (gather_busy)
  );

  logic         ar_pop;
  logic         ar_empty;
  logic [39:0]  ar_fifo_rdata;
  logic         rr_push;
  logic         rr_room;
  logic [127:0] rr_wdata;
  logic         read_error_toggle;

  tfe_flop_fifo #(.WIDTH(40), .DEPTH(8)) u_ar_fifo (
    .wr_clk   (core_gclk),
    .wr_hold  (core_hold),
    .wr_clear (core_clear_shared[0]),
    .push     (ar_push),
    .room     (ar_room),
    .wdata    ({ar_addr[39:4], ar_len}),
    .rd_clk   (fab_gclk),
    .rd_hold  (fab_hold),
    .rd_clear (fab_clear_shared),
    .pop      (ar_pop),
    .empty    (ar_empty),
    .rdata    (ar_fifo_rdata)
  );

  tfe_macro_fifo u_read_fifo (
    .test_enable (scan_en),
    .wr_clk      (fab_gclk),
    .wr_hold     (fab_hold),
    .wr_clear    (fab_clear_shared),
    .push        (rr_push),
    .room        (rr_room),
    .wdata       (rr_wdata),
    .rd_clk      (core_gclk),
    .rd_hold     (core_hold),
    .rd_clear    (core_clear_shared[0]),
    .pop         (rr_pop),
    .empty       (rr_empty),
    .rdata       (rr_data)
  );

  tfe_axi_read u_axi_read (
    .test_enable       (scan_en),
    .clk               (fab_gclk),
    .rst               (fab_rst),
    .core_flush        (fab_peer_flush),
    .drained           (read_drained),
    .ar_pop            (ar_pop),
    .ar_empty          (ar_empty),
    .ar_addr           ({ar_fifo_rdata[39:4], 4'b0000}),
    .ar_len            (ar_fifo_rdata[3:0]),
    .rr_push           (rr_push),
    .rr_room           (rr_room),
    .rr_data           (rr_wdata),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .read_error_toggle (read_error_toggle)
  );

  // --------------------------------------------------------------------------
  // Dispatcher and pipe buffers
  // --------------------------------------------------------------------------

  logic [PIPES-1:0]     buf_read;
  logic [PIPES*8-1:0]   buf_raddr;
  logic [PIPES-1:0]     buf_read_accept;
  logic [PIPES*128-1:0] buf_rdata;
  logic [PIPES-1:0]     tile_push;
  logic [PIPES*10-1:0]  tile_slot;
  logic [PIPES*40-1:0]  tile_origin;
  logic [PIPES-1:0]     tile_room;
  logic                 dispatch_busy;

  tfe_dispatch #(.CONTEXT_DEPTH(CONTEXT_DEPTH)) u_dispatch (
    .test_enable        (scan_en),
    .clk                (core_gclk),
    .rst                (core_rst),
    .abort              (abort),
    .ctx_valid          (ctx_valid),
    .ctx_ready          (ctx_ready),
    .ctx_anchor         (ctx_anchor),
    .ctx_row            (ctx_row),
    .ctx_col            (ctx_col),
    .ctx_cdf_reset      (ctx_cdf_reset),
    .ctx_size           (ctx_size),
    .ctx_slot           (ctx_slot),
    .ctx_origin         (ctx_origin),
    .ctx_addr           (ctx_addr),
    .fetch_valid        (fetch_valid),
    .fetch_addr         (fetch_addr),
    .fetch_size         (fetch_size),
    .fetch_done         (fetch_done),
    .credit_return      (credit_return),
    .buf_written        (buf_write),
    .buf_read           (buf_read),
    .buf_raddr          (buf_raddr),
    .buf_read_accept    (buf_read_accept),
    .buf_rdata          (buf_rdata),
    .pipe_tok_valid     (pipe_tok_valid),
    .pipe_tok_ready     (pipe_tok_ready),
    .pipe_tok_cdf_reset (pipe_tok_cdf_reset),
    .pipe_tok_anchor    (pipe_tok_anchor),
    .pipe_tok_row       (pipe_tok_row),
    .pipe_tok_col       (pipe_tok_col),
    .pipe_pay_valid     (pipe_pay_valid),
    .pipe_pay_ready     (pipe_pay_ready),
    .pipe_pay_last      (pipe_pay_last),
    .pipe_pay_data      (pipe_pay_data),
    .pipe_pay_bytes     (pipe_pay_bytes),
    .tile_push          (tile_push),
    .tile_slot          (tile_slot),
    .tile_origin        (tile_origin),
    .tile_room          (tile_room),
    .dispatch_busy      (dispatch_busy)
  );

  for (genvar p = 0; p < PIPES; p++) begin : pipe
    tfe_pipe_buffer u_buffer (
      .clk         (core_gclk),
      .test_enable (scan_en),
      .write       (buf_write[p]),
      .waddr       (buf_waddr[p*8 +: 8]),
      .wdata       (buf_wdata[p*128 +: 128]),
      .read        (buf_read[p]),
      .raddr       (buf_raddr[p*8 +: 8]),
      .read_accept (buf_read_accept[p]),
      .rdata       (buf_rdata[p*128 +: 128])
    );
  end

  // --------------------------------------------------------------------------
  // Reassembly and write-side crossings
  // --------------------------------------------------------------------------

  logic         canvas_write;
  logic [2:0]   canvas_pipe;
  logic [127:0] canvas_data;
  logic [7:0]   region_room_one;
  logic [7:0]   region_room_two;
  logic         burst_push;
  logic [52:0]  burst_wdescriptor;
  logic         queue_room_one;
  logic         queue_room_two;
  logic         reassembly_busy;

  tfe_reassembly #(.CONTEXT_DEPTH(CONTEXT_DEPTH)) u_reassembly (
    .test_enable      (scan_en),
    .clk              (core_gclk),
    .rst              (core_rst),
    .abort            (abort),
    .pipe_pix_valid   (pipe_pix_valid),
    .pipe_pix_ready   (pipe_pix_ready),
    .pipe_pix_last    (pipe_pix_last),
    .pipe_pix_data    (pipe_pix_data),
    .tile_push        (tile_push),
    .tile_slot        (tile_slot),
    .tile_origin      (tile_origin),
    .tile_room        (tile_room),
    .cfg_canvas_pitch (cfg_canvas_pitch),
    .cfg_tile_width   (cfg_tile_width),
    .canvas_write     (canvas_write),
    .canvas_pipe      (canvas_pipe),
    .canvas_data      (canvas_data),
    .region_room_one  (region_room_one),
    .region_room_two  (region_room_two),
    .burst_push       (burst_push),
    .burst_descriptor (burst_wdescriptor),
    .queue_room_one   (queue_room_one),
    .queue_room_two   (queue_room_two),
    .reassembly_busy  (reassembly_busy)
  );

  logic         burst_pop;
  logic         burst_empty;
  logic [52:0]  burst_rdescriptor;
  logic         fetch;
  logic [2:0]   fetch_pipe;
  logic [127:0] fetch_data;

  tfe_canvas_buffer u_canvas_buffer (
    .test_enable     (scan_en),
    .wr_clk          (core_gclk),
    .wr_hold         (core_hold),
    .wr_clear        (core_clear_shared[0]),
    .write           (canvas_write),
    .write_pipe      (canvas_pipe),
    .wdata           (canvas_data),
    .push            (burst_push),
    .descriptor      (burst_wdescriptor),
    .region_room_one (region_room_one),
    .region_room_two (region_room_two),
    .queue_room_one  (queue_room_one),
    .queue_room_two  (queue_room_two),
    .rd_clk          (fab_gclk),
    .rd_hold         (fab_hold),
    .rd_clear        (fab_clear_shared),
    .pop             (burst_pop),
    .queue_empty     (burst_empty),
    .queue_head      (burst_rdescriptor),
    .fetch           (fetch),
    .fetch_pipe      (fetch_pipe),
    .rdata           (fetch_data)
  );

  logic       done_push;
  logic       done_room;
  logic [9:0] done_wslot;
  logic       done_werror;
  logic       write_error_toggle;

  tfe_axi_write u_axi_write (
    .test_enable        (scan_en),
    .clk                (fab_gclk),
    .rst                (fab_rst),
    .core_flush         (fab_peer_flush),
    .drained            (write_drained),
    .burst_pop          (burst_pop),
    .burst_empty        (burst_empty),
    .burst_descriptor   (burst_rdescriptor),
    .fetch              (fetch),
    .fetch_pipe         (fetch_pipe),
    .fetch_data         (fetch_data),
    .done_push          (done_push),
    .done_room          (done_room),
    .done_slot          (done_wslot),
    .done_error         (done_werror),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .write_error_toggle (write_error_toggle)
  );

  logic       done_valid;
  logic       done_empty;
  logic       done_pop;
  logic [9:0] done_slot;
  logic       done_error;

  tfe_flop_fifo #(.WIDTH(11), .DEPTH(8)) u_done_fifo (
    .wr_clk   (fab_gclk),
    .wr_hold  (fab_hold),
    .wr_clear (fab_clear_shared),
    .push     (done_push),
    .room     (done_room),
    .wdata    ({done_werror, done_wslot}),
    .rd_clk   (core_gclk),
    .rd_hold  (core_hold),
    .rd_clear (core_clear_shared[0]),
    .pop      (done_pop),
    .empty    (done_empty),
    .rdata    ({done_error, done_slot})
  );

  assign done_valid = ~done_empty;

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  tfe_scoreboard u_scoreboard (
    .test_enable       (scan_en),
    .clk               (core_gclk),
    .rst               (core_rst),
    .abort             (abort),
    .table_busy        (table_busy),
    .start_viewport    (start_viewport),
    .tile_count        (tile_count),
    .tile_count_valid  (tile_count_valid),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_error        (done_error),
    .done_pop          (done_pop),
    .fab_error_toggle  ({write_error_toggle, read_error_toggle}),
    .fabric_flush      (core_peer_flush[0]),
    .parser_busy       (parser_busy),
    .dispatch_busy     (dispatch_busy),
    .reassembly_busy   (reassembly_busy),
    .gather_busy       (gather_busy),
    .viewport_busy     (viewport_busy),
    .canvas_complete   (canvas_complete),
    .done_count        (done_count),
    .event_aborted     (event_aborted),
    .event_read_error  (event_read_error),
    .event_write_error (event_write_error)
  );

  // --------------------------------------------------------------------------
  // Scan ports, stitched by the flow
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
