// ============================================================================
// tfe_ring_node.sv  Register ring node, registers and start crossing
// ============================================================================

module tfe_ring_node #(
  parameter logic [7:0] RING_NODE = 8'h54
) (
  input  logic        test_enable,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_resp,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_resp,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        ring_out_ready,
  output logic        ring_irq,

  input  logic        core_flush,
  output logic        core_flush_done,

  output logic        start_viewport,
  output logic        start_table,
  output logic [39:0] cfg_list_addr,
  output logic [39:0] cfg_table_addr,
  output logic [9:0]  cfg_table_first,
  output logic [10:0] cfg_table_count,
  output logic [31:0] cfg_table_offset,
  output logic [39:0] cfg_payload_base,
  output logic [39:0] cfg_canvas_base,
  output logic [23:0] cfg_canvas_pitch,
  output logic [15:0] cfg_tile_width,
  output logic [11:0] cfg_tile_height,
  output logic [10:0] cfg_canvas_columns,

  input  logic        viewport_busy,
  input  logic        table_busy,
  input  logic        canvas_complete,
  input  logic        table_done,
  input  logic [10:0] done_count,
  input  logic [10:0] tile_count,
  input  logic        event_aborted,
  input  logic        event_read_error,
  input  logic        event_write_error
);

  typedef struct packed {
    logic        write;
    logic        resp;
    logic [15:0] addr;
    logic [31:0] data;
  } packet_t;

  // Status sent from the core, with the parity of the starts it has taken
  typedef struct packed {
    logic        viewport_busy;
    logic        table_busy;
    logic        canvas_complete;
    logic        table_done;
    logic [10:0] done_count;
    logic [10:0] tile_count;
    logic        parity;
  } status_t;

  localparam logic [31:0] DESIGN_ID = 32'h7FE0_0100;

  localparam logic [5:0] REG_ID              = 6'h00;
  localparam logic [5:0] REG_CONTROL         = 6'h01;
  localparam logic [5:0] REG_STATUS          = 6'h02;
  localparam logic [5:0] REG_IRQ_ENABLE      = 6'h03;
  localparam logic [5:0] REG_LIST_ADDR_LO    = 6'h04;
  localparam logic [5:0] REG_LIST_ADDR_HI    = 6'h05;
  localparam logic [5:0] REG_TABLE_ADDR_LO   = 6'h06;
  localparam logic [5:0] REG_TABLE_ADDR_HI   = 6'h07;
  localparam logic [5:0] REG_TABLE_FIRST     = 6'h08;
  localparam logic [5:0] REG_TABLE_COUNT     = 6'h09;
  localparam logic [5:0] REG_TABLE_OFFSET    = 6'h0A;
  localparam logic [5:0] REG_PAYLOAD_BASE_LO = 6'h0B;
  localparam logic [5:0] REG_PAYLOAD_BASE_HI = 6'h0C;
  localparam logic [5:0] REG_CANVAS_BASE_LO  = 6'h0D;
  localparam logic [5:0] REG_CANVAS_BASE_HI  = 6'h0E;
  localparam logic [5:0] REG_CANVAS_PITCH    = 6'h0F;
  localparam logic [5:0] REG_TILE_SIZE       = 6'h10;
  localparam logic [5:0] REG_CANVAS_COLUMNS  = 6'h11;
  localparam logic [5:0] REG_DONE_COUNT      = 6'h12;
  localparam logic [5:0] REG_TILE_COUNT      = 6'h13;

  // ===========================================================================
  // Ring side
  // ===========================================================================

  packet_t     in_packet;
  packet_t     head_q;
  packet_t     tail_q;
  logic [1:0]  held_q;
  logic [1:0]  held_next;
  logic        in_ready_q;
  logic        accept;
  logic        advance;
  logic        out_valid_q;
  packet_t     out_q;
  logic        out_free;

  logic        ours;
  logic        node_write;
  logic [5:0]  offset;
  logic        config_write;
  logic        stall;
  logic [31:0] read_data;
  logic        write_control;
  logic        write_status;

  logic [7:2]  irq_enable_q;
  logic [39:4] list_addr_q;
  logic [39:4] table_addr_q;
  logic [9:0]  table_first_q;
  logic [10:0] table_count_q;
  logic [31:0] table_offset_q;
  logic [39:0] payload_base_q;
  logic [39:4] canvas_base_q;
  logic [23:4] canvas_pitch_q;
  logic [15:4] tile_width_q;
  logic [11:0] tile_height_q;
  logic [10:0] canvas_columns_q;

  logic        aborted_q;
  logic        read_error_q;
  logic        write_error_q;
  logic        refused_q;
  logic        irq_q;

  logic        flush_seen;
  logic        start_ack_seen;
  logic        start_req_q;
  logic        start_table_q;
  logic        unreported_viewport_q;
  logic        unreported_table_q;
  logic        expected_parity_q;
  logic        start_blocked;
  logic        take_viewport;
  logic        take_table;
  logic        refuse;

  logic        status_req_seen;
  logic        status_ack_q;
  logic        capture;
  status_t     status_q;
  logic [2:0]  status_events_q;
  status_t     core_q;
  logic        request_fresh_q;
  logic        status_valid_q;

  logic        shown_viewport_busy;
  logic        shown_table_busy;
  logic        shown_complete;
  logic        shown_table_done;
  logic [10:0] shown_done_count;
  logic [10:0] shown_tile_count;
  logic [7:0]  status_bits;

  // Core side
  logic        start_req_seen;
  logic        status_ack_seen;
  logic        start_ack_q;
  logic        take_start;
  logic        start_viewport_q;
  logic        start_table_core_q;
  logic [2:0]  report_delay_q;
  logic        parity_q;
  logic        status_req_q;
  logic        send_status;
  logic [2:0]  events_q;
  logic [2:0]  events;

  // ---------------------------------------------------------------------------
  // Input skid buffer
  // ---------------------------------------------------------------------------

  assign in_packet = '{write: ring_in_write,
                       resp:  ring_in_resp,
                       addr:  ring_in_addr,
                       data:  ring_in_data};
  assign accept = ring_in_valid && in_ready_q;
  assign out_free = !out_valid_q || ring_out_ready;
  assign advance = held_q != 2'd0 && out_free && !stall;
  assign held_next = held_q + 2'(accept) - 2'(advance);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held_q <= 2'd0;
      in_ready_q <= 1'b0;
    end else begin
      held_q <= held_next;
      in_ready_q <= held_next != 2'd2;
    end
  end

  // Head, tail and output packets each load on one enable, their clocks
  // gated in three banks
  logic    head_load;
  logic    tail_load;
  packet_t head_next;
  packet_t out_next;

  assign head_load = held_q == 2'd0 || advance;
  assign tail_load = accept && held_q == 2'd1 && !advance;
  assign head_next = (held_q == 2'd0 || held_q == 2'd1) ? in_packet : tail_q;

  for (genvar bank = 0; bank < 3; bank++) begin : g_packet
    localparam int LOW  = bank * 17;
    localparam int HIGH = (bank == 2) ? 50 : LOW + 17;

    logic head_clk;
    logic tail_clk;
    logic out_clk;

    tfe_clock_gate u_head_gate (
      .clk         (ring_clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    tfe_clock_gate u_tail_gate (
      .clk         (ring_clk),
      .enable      (tail_load),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    tfe_clock_gate u_out_gate (
      .clk         (ring_clk),
      .enable      (advance),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q[HIGH-1:LOW] <= head_next[HIGH-1:LOW];
    end

    always_ff @(posedge tail_clk) begin
      tail_q[HIGH-1:LOW] <= in_packet[HIGH-1:LOW];
    end

    always_ff @(posedge out_clk) begin
      out_q[HIGH-1:LOW] <= out_next[HIGH-1:LOW];
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign ours = !head_q.resp && head_q.addr[15:8] == RING_NODE;
  assign offset = head_q.addr[7:2];
  assign node_write = advance && ours && head_q.write;
  assign write_control = node_write && offset == REG_CONTROL;
  assign write_status = node_write && offset == REG_STATUS;

  // Configuration the core may be capturing must not change under it, so a
  // write to it waits while a start is pending.
  assign config_write = ours
                        && head_q.write
                        && offset >= REG_LIST_ADDR_LO
                        && offset <= REG_CANVAS_COLUMNS;
  assign stall = config_write && start_req_q;

  always_comb begin
    read_data = 32'd0;
    case (offset)
      REG_ID:              read_data = DESIGN_ID;
      REG_STATUS:          read_data = {24'd0, status_bits};
      REG_IRQ_ENABLE:      read_data = {24'd0, irq_enable_q, 2'd0};
      REG_LIST_ADDR_LO:    read_data = {list_addr_q[31:4], 4'd0};
      REG_LIST_ADDR_HI:    read_data = {24'd0, list_addr_q[39:32]};
      REG_TABLE_ADDR_LO:   read_data = {table_addr_q[31:4], 4'd0};
      REG_TABLE_ADDR_HI:   read_data = {24'd0, table_addr_q[39:32]};
      REG_TABLE_FIRST:     read_data = {22'd0, table_first_q};
      REG_TABLE_COUNT:     read_data = {21'd0, table_count_q};
      REG_TABLE_OFFSET:    read_data = table_offset_q;
      REG_PAYLOAD_BASE_LO: read_data = payload_base_q[31:0];
      REG_PAYLOAD_BASE_HI: read_data = {24'd0, payload_base_q[39:32]};
      REG_CANVAS_BASE_LO:  read_data = {canvas_base_q[31:4], 4'd0};
      REG_CANVAS_BASE_HI:  read_data = {24'd0, canvas_base_q[39:32]};
      REG_CANVAS_PITCH:    read_data = {8'd0, canvas_pitch_q, 4'd0};
      REG_TILE_SIZE:       read_data = {4'd0, tile_height_q, tile_width_q, 4'd0};
      REG_CANVAS_COLUMNS:  read_data = {21'd0, canvas_columns_q};
      REG_DONE_COUNT:      read_data = {21'd0, shown_done_count};
      REG_TILE_COUNT:      read_data = {21'd0, shown_tile_count};
      default:             read_data = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= advance;
    end
  end

  always_comb begin
    out_next = head_q;
    if (ours) begin
      out_next.resp = 1'b1;
      if (!head_q.write) begin
        out_next.data = read_data;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_write = out_q.write;
  assign ring_out_resp = out_q.resp;
  assign ring_out_addr = out_q.addr;
  assign ring_out_data = out_q.data;
  assign ring_in_ready = in_ready_q;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  // Each field loads on a write to its offset or on reset. Its clock is
  // gated in banks of at most 16 bits, so that the other fields hold without
  // a multiplexer.
  localparam int CONFIG_BANKS = 20;

  localparam logic [5:0] CONFIG_OFFSET [CONFIG_BANKS] = '{
    REG_IRQ_ENABLE,
    REG_LIST_ADDR_LO,
    REG_LIST_ADDR_LO,
    REG_LIST_ADDR_HI,
    REG_TABLE_ADDR_LO,
    REG_TABLE_ADDR_LO,
    REG_TABLE_ADDR_HI,
    REG_TABLE_FIRST,
    REG_TABLE_COUNT,
    REG_TABLE_OFFSET,
    REG_TABLE_OFFSET,
    REG_PAYLOAD_BASE_LO,
    REG_PAYLOAD_BASE_LO,
    REG_PAYLOAD_BASE_HI,
    REG_CANVAS_BASE_LO,
    REG_CANVAS_BASE_LO,
    REG_CANVAS_BASE_HI,
    REG_CANVAS_PITCH,
    REG_TILE_SIZE,
    REG_CANVAS_COLUMNS
  };

  logic [CONFIG_BANKS-1:0] config_clk;

  for (genvar bank = 0; bank < CONFIG_BANKS; bank++) begin : g_config
    tfe_clock_gate u_load_gate (
      .clk         (ring_clk),
      .enable      (ring_rst || node_write && offset == CONFIG_OFFSET[bank]),
      .test_enable (test_enable),
      .gated_clk   (config_clk[bank])
    );
  end

  always_ff @(posedge config_clk[0]) begin
    if (ring_rst) begin
      irq_enable_q[7:2] <= '0;
    end else begin
      irq_enable_q[7:2] <= head_q.data[7:2];
    end
  end

  always_ff @(posedge config_clk[1]) begin
    if (ring_rst) begin
      list_addr_q[17:4] <= '0;
    end else begin
      list_addr_q[17:4] <= head_q.data[17:4];
    end
  end

  always_ff @(posedge config_clk[2]) begin
    if (ring_rst) begin
      list_addr_q[31:18] <= '0;
    end else begin
      list_addr_q[31:18] <= head_q.data[31:18];
    end
  end

  always_ff @(posedge config_clk[3]) begin
    if (ring_rst) begin
      list_addr_q[39:32] <= '0;
    end else begin
      list_addr_q[39:32] <= head_q.data[7:0];
    end
  end

  always_ff @(posedge config_clk[4]) begin
    if (ring_rst) begin
      table_addr_q[17:4] <= '0;
    end else begin
      table_addr_q[17:4] <= head_q.data[17:4];
    end
  end

  always_ff @(posedge config_clk[5]) begin
    if (ring_rst) begin
      table_addr_q[31:18] <= '0;
    end else begin
      table_addr_q[31:18] <= head_q.data[31:18];
    end
  end

  always_ff @(posedge config_clk[6]) begin
    if (ring_rst) begin
      table_addr_q[39:32] <= '0;
    end else begin
      table_addr_q[39:32] <= head_q.data[7:0];
    end
  end

  always_ff @(posedge config_clk[7]) begin
    if (ring_rst) begin
      table_first_q <= '0;
    end else begin
      table_first_q <= head_q.data[9:0];
    end
  end

  always_ff @(posedge config_clk[8]) begin
    if (ring_rst) begin
      table_count_q <= '0;
    end else begin
      table_count_q <= head_q.data[10:0];
    end
  end

  always_ff @(posedge config_clk[9]) begin
    if (ring_rst) begin
      table_offset_q[15:0] <= '0;
    end else begin
      table_offset_q[15:0] <= head_q.data[15:0];
    end
  end

  always_ff @(posedge config_clk[10]) begin
    if (ring_rst) begin
      table_offset_q[31:16] <= '0;
    end else begin
      table_offset_q[31:16] <= head_q.data[31:16];
    end
  end

  always_ff @(posedge config_clk[11]) begin
    if (ring_rst) begin
      payload_base_q[15:0] <= '0;
    end else begin
      payload_base_q[15:0] <= head_q.data[15:0];
    end
  end

  always_ff @(posedge config_clk[12]) begin
    if (ring_rst) begin
      payload_base_q[31:16] <= '0;
    end else begin
      payload_base_q[31:16] <= head_q.data[31:16];
    end
  end

  always_ff @(posedge config_clk[13]) begin
    if (ring_rst) begin
      payload_base_q[39:32] <= '0;
    end else begin
      payload_base_q[39:32] <= head_q.data[7:0];
    end
  end

  always_ff @(posedge config_clk[14]) begin
    if (ring_rst) begin
      canvas_base_q[17:4] <= '0;
    end else begin
      canvas_base_q[17:4] <= head_q.data[17:4];
    end
  end

  always_ff @(posedge config_clk[15]) begin
    if (ring_rst) begin
      canvas_base_q[31:18] <= '0;
    end else begin
      canvas_base_q[31:18] <= head_q.data[31:18];
    end
  end

  always_ff @(posedge config_clk[16]) begin
    if (ring_rst) begin
      canvas_base_q[39:32] <= '0;
    end else begin
      canvas_base_q[39:32] <= head_q.data[7:0];
    end
  end

  always_ff @(posedge config_clk[17]) begin
    if (ring_rst) begin
      canvas_pitch_q <= '0;
    end else begin
      canvas_pitch_q <= head_q.data[23:4];
    end
  end

  always_ff @(posedge config_clk[18]) begin
    if (ring_rst) begin
      {tile_height_q, tile_width_q} <= 24'd0;
    end else begin
      {tile_height_q, tile_width_q} <= {head_q.data[27:16], head_q.data[15:4]};
    end
  end

  always_ff @(posedge config_clk[19]) begin
    if (ring_rst) begin
      canvas_columns_q <= '0;
    end else begin
      canvas_columns_q <= head_q.data[10:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Starts
  // ---------------------------------------------------------------------------

  tfe_sync #(.WIDTH(3)) u_ring_sync (
    .clk (ring_clk),
    .d   ({core_flush, start_ack_q, status_req_q}),
    .q   ({flush_seen, start_ack_seen, status_req_seen})
  );

  // A start counts as busy from the write until the core reports it.
  assign start_blocked = flush_seen
                         || !status_valid_q
                         || start_req_q
                         || start_ack_seen
                         || shown_viewport_busy
                         || shown_table_busy;
  assign take_table = write_control && head_q.data[1] && !start_blocked;
  assign take_viewport = write_control && head_q.data[0] && !head_q.data[1] && !start_blocked;
  assign refuse = write_control && head_q.data[0] && (head_q.data[1] || start_blocked)
                  || write_control && head_q.data[1] && start_blocked;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || flush_seen) begin
      start_req_q <= 1'b0;
      unreported_viewport_q <= 1'b0;
      unreported_table_q <= 1'b0;
    end else if (take_viewport || take_table) begin
      start_req_q <= 1'b1;
      start_table_q <= take_table;
      unreported_viewport_q <= take_viewport;
      unreported_table_q <= take_table;
      expected_parity_q <= ~core_q.parity;
    end else begin
      if (start_ack_seen) begin
        start_req_q <= 1'b0;
      end
      if (capture && status_q.parity == expected_parity_q) begin
        unreported_viewport_q <= 1'b0;
        unreported_table_q <= 1'b0;
      end
    end
  end

  assign core_flush_done = flush_seen && !start_req_q;

  // ---------------------------------------------------------------------------
  // Status from the core
  // ---------------------------------------------------------------------------

  assign capture = status_req_seen && !status_ack_q && !flush_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || flush_seen) begin
      status_ack_q <= 1'b0;
      status_valid_q <= 1'b0;
      core_q <= '0;
    end else begin
      status_ack_q <= status_req_seen;
      if (capture) begin
        core_q <= status_q;
        status_valid_q <= status_valid_q || request_fresh_q;
      end
    end
  end

  // A request already up at a ring reset carries a word sent before it, so
  // status counts as known only from a request raised afterwards.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_fresh_q <= 1'b0;
    end else if (!status_req_seen) begin
      request_fresh_q <= 1'b1;
    end
  end

  assign shown_viewport_busy = unreported_viewport_q || core_q.viewport_busy;
  assign shown_table_busy = unreported_table_q || core_q.table_busy;
  assign shown_complete = !unreported_viewport_q && core_q.canvas_complete;
  assign shown_table_done = !unreported_table_q && core_q.table_done;
  assign shown_done_count = unreported_viewport_q ? 11'd0 : core_q.done_count;
  assign shown_tile_count = unreported_viewport_q ? 11'd0 : core_q.tile_count;

  // ---------------------------------------------------------------------------
  // Sticky status bits and interrupt
  // ---------------------------------------------------------------------------

  // An event in the same cycle as its clearing write leaves the bit set.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      aborted_q <= 1'b0;
      read_error_q <= 1'b0;
      write_error_q <= 1'b0;
      refused_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      aborted_q <= aborted_q && !(write_status && head_q.data[4])
                   || capture && status_events_q[2]
                   || flush_seen && (start_req_q || shown_viewport_busy || shown_table_busy);
      read_error_q <= read_error_q && !(write_status && head_q.data[5])
                      || capture && status_events_q[1];
      write_error_q <= write_error_q && !(write_status && head_q.data[6])
                       || capture && status_events_q[0];
      refused_q <= refused_q && !(write_status && head_q.data[7])
                   || refuse;
      irq_q <= |(status_bits[7:2] & irq_enable_q);
    end
  end

  assign status_bits = {refused_q, write_error_q, read_error_q, aborted_q,
                        shown_table_done, shown_complete, shown_table_busy, shown_viewport_busy};
  assign ring_irq = irq_q;

  // ===========================================================================
  // Core side
  // ===========================================================================

  tfe_sync #(.WIDTH(2)) u_core_sync (
    .clk (core_clk),
    .d   ({start_req_q, status_ack_q}),
    .q   ({start_req_seen, status_ack_seen})
  );

  // ---------------------------------------------------------------------------
  // Start handshake and configuration capture
  // ---------------------------------------------------------------------------

  assign take_start = start_req_seen && !start_ack_q && !viewport_busy && !table_busy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      start_ack_q <= 1'b0;
      start_viewport_q <= 1'b0;
      start_table_core_q <= 1'b0;
    end else begin
      start_ack_q <= start_req_seen && (start_ack_q || take_start);
      start_viewport_q <= take_start && !start_table_q;
      start_table_core_q <= take_start && start_table_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_start) begin
      cfg_list_addr <= {list_addr_q, 4'd0};
      cfg_table_addr <= {table_addr_q, 4'd0};
      cfg_table_first <= table_first_q;
      cfg_table_count <= table_count_q;
      cfg_table_offset <= table_offset_q;
      cfg_payload_base <= payload_base_q;
      cfg_canvas_base <= {canvas_base_q, 4'd0};
      cfg_canvas_pitch <= {canvas_pitch_q, 4'd0};
      cfg_tile_width <= {tile_width_q, 4'd0};
      cfg_tile_height <= tile_height_q;
      cfg_canvas_columns <= canvas_columns_q;
    end
  end

  assign start_viewport = start_viewport_q;
  assign start_table = start_table_core_q;

  // ---------------------------------------------------------------------------
  // Status handshake
  // ---------------------------------------------------------------------------

  // The parity of taken starts goes out three cycles late, after busy and
  // complete have followed the start pulse. The sent word holds still
  // through a reset, because the ring may still be taking it.
  assign events = {event_aborted, event_read_error, event_write_error};
  assign send_status = !core_rst && !status_req_q && !status_ack_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      report_delay_q <= 3'd0;
      parity_q <= 1'b0;
      status_req_q <= 1'b0;
      events_q <= 3'd0;
    end else begin
      report_delay_q <= {report_delay_q[1:0], take_start};
      parity_q <= parity_q ^ report_delay_q[2];
      if (send_status) begin
        status_req_q <= 1'b1;
        events_q <= 3'd0;
      end else begin
        events_q <= events_q | events;
        if (status_ack_seen) begin
          status_req_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_status) begin
      status_q <= '{viewport_busy:   viewport_busy,
                    table_busy:      table_busy,
                    canvas_complete: canvas_complete,
                    table_done:      table_done,
                    done_count:      done_count,
                    tile_count:      tile_count,
                    parity:          parity_q};
      status_events_q <= events_q | events;
    end
  end

endmodule
