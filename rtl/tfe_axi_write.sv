// ============================================================================
// tfe_axi_write.sv  Canvas write master and tile completions
// ============================================================================

module tfe_axi_write (
  input  logic          test_enable,
  input  logic          clk,
  input  logic          rst,
  input  logic          core_flush,
  output logic          drained,

  output logic          burst_pop,
  input  logic          burst_empty,
  input  logic [52:0]   burst_descriptor,

  output logic          fetch,
  output logic [2:0]    fetch_pipe,
  input  logic [127:0]  fetch_data,

  output logic          done_push,
  input  logic          done_room,
  output logic [9:0]    done_slot,
  output logic          done_error,

  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,

  output logic          write_error_toggle
);

  // Bursts in flight are bounded by the response tracker, and tile
  // completions awaiting their response or the completion FIFO by the
  // completion queue.
  localparam int OUTSTANDING = 64;
  localparam int COMPLETIONS = 8;

  logic [35:0] burst_address;
  logic [2:0]  burst_length;
  logic [2:0]  burst_pipe;
  logic        burst_tile_last;
  logic [9:0]  burst_slot;

  assign {burst_address, burst_length, burst_pipe, burst_tile_last, burst_slot} = burst_descriptor;

  logic       issue;
  logic       response;
  logic [6:0] owed;
  logic [3:0] reserved;
  logic [1:0] address_valid;
  logic [3:0] beats_left;
  logic       burst_done;

  // The next descriptor is taken in the cycle that reads the current burst's
  // last beat, so bursts follow each other without a gap.
  assign burst_done = (beats_left == '0) | (fetch & (beats_left == 4'd1));
  assign issue      = !burst_empty & !core_flush & burst_done & !address_valid[1]
                    & (owed != 7'(OUTSTANDING)) & (!burst_tile_last | (reserved != 4'(COMPLETIONS)));

  assign burst_pop = issue;
  assign response  = axi_bvalid & axi_bready & (owed != '0);

  // ==========================================================================
  // AW skid
  // ==========================================================================

  // Packed, as each entry is written on its own gated clock: an unpacked
  // array written from several clocks is read as a memory that the RTL
  // check's synthesis cannot map
  logic [1:0][38:0] address_entry;
  logic        address_pop;
  logic [1:0]  address_kept;

  assign address_pop  = address_valid[0] & axi_awready;
  assign address_kept = address_pop ? {1'b0, address_valid[1]} : address_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= '0;
    end else begin
      address_valid <= address_kept | (issue ? {address_kept[0], !address_kept[0]} : 2'b00);
    end
  end

  // Each entry loads on one enable, its clock gated in two banks
  logic [1:0]       address_load;
  logic [1:0][38:0] address_next;

  assign address_load[0] = (address_pop & address_kept[0]) | (issue & !address_kept[0]);
  assign address_load[1] = issue & address_kept[0];
  assign address_next[0] = address_kept[0] ? address_entry[1] : {burst_address, burst_length};
  assign address_next[1] = {burst_address, burst_length};

  for (genvar i = 0; i < 2; i++) begin : g_address
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      localparam int LOW  = bank * 20;
      localparam int HIGH = (bank == 1) ? 39 : 20;

      logic bank_clk;

      tfe_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (address_load[i]),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        address_entry[i][HIGH-1:LOW] <= address_next[i][HIGH-1:LOW];
      end
    end
  end

  assign axi_awvalid = address_valid[0];
  assign axi_awaddr  = {address_entry[0][38:3], 4'd0};
  assign axi_awlen   = {5'd0, address_entry[0][2:0]};

  // ==========================================================================
  // Beat reads
  // ==========================================================================

  // Each W beat is read from its pipe's region. A read is issued only while
  // the W queue can take its word, counting the one in flight, so the
  // decision does not wait on axi_wready.
  logic [2:0] reading_pipe;
  logic       fetch_q;
  logic       fetch_last_q;
  logic [2:0] data_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
    end else if (issue) begin
      beats_left <= 4'(burst_length) + 4'd1;
    end else if (fetch) begin
      beats_left <= beats_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      reading_pipe <= burst_pipe;
    end
  end

  assign fetch      = (beats_left != '0) & !data_valid[2] & !(data_valid[1] & fetch_q);
  assign fetch_pipe = reading_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_q <= 1'b0;
    end else begin
      fetch_q <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last_q <= beats_left == 4'd1;
  end

  // ==========================================================================
  // W queue
  // ==========================================================================

  // Three entries in order, the head driving the port. The last marks are
  // reset, so axi_wlast is known while axi_wvalid is low.
  logic [2:0][127:0] data_entry;
  logic [2:0][127:0] data_above;
  logic [2:0]        last_entry;
  logic              data_pop;
  logic [2:0]        data_kept;
  logic [2:0]        data_shift;
  logic [2:0]        data_fill;

  assign data_pop   = data_valid[0] & axi_wready;
  assign data_kept  = data_pop ? {1'b0, data_valid[2:1]} : data_valid;
  assign data_shift = data_pop ? data_kept : 3'b000;
  assign data_fill  = fetch_q ? (~data_kept & {data_kept[1:0], 1'b1}) : 3'b000;
  assign data_above = {128'd0, data_entry[2:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= '0;
      last_entry <= '0;
    end else begin
      data_valid <= data_kept | data_fill;
      for (int i = 0; i < 3; i++) begin
        if (data_shift[i]) begin
          last_entry[i] <= (i < 2) ? last_entry[i+1] : 1'b0;
        end else if (data_fill[i]) begin
          last_entry[i] <= fetch_last_q;
        end
      end
    end
  end

  // Each entry loads on one enable, from the entry above or the fetched
  // word, its clock gated in six banks
  for (genvar i = 0; i < 3; i++) begin : g_data
    logic         data_load;
    logic [127:0] data_next;

    assign data_load = data_shift[i] | data_fill[i];
    assign data_next = data_shift[i] ? data_above[i] : fetch_data;

    for (genvar bank = 0; bank < 6; bank++) begin : g_bank
      localparam int LOW  = (bank < 2) ? bank * 22 : 44 + (bank - 2) * 21;
      localparam int HIGH = (bank < 2) ? LOW + 22 : LOW + 21;

      logic bank_clk;

      tfe_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        data_entry[i][HIGH-1:LOW] <= data_next[HIGH-1:LOW];
      end
    end
  end

  assign axi_wvalid = data_valid[0];
  assign axi_wdata  = data_entry[0];
  assign axi_wlast  = last_entry[0];

  // ==========================================================================
  // Responses
  // ==========================================================================

  // One bit per burst in flight, in issue order, marks a tile's last burst.
  logic [OUTSTANDING-1:0] last_marks;
  logic [5:0]             mark_write;
  logic [5:0]             mark_read;
  logic                   response_last;
  logic                   response_error;

  assign response_last  = response & last_marks[mark_read];
  assign response_error = axi_bresp[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready         <= 1'b0;
      owed               <= '0;
      mark_write         <= '0;
      mark_read          <= '0;
      write_error_toggle <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      owed       <= owed + 7'(issue) - 7'(response);
      if (issue) begin
        mark_write <= mark_write + 6'd1;
      end
      if (response) begin
        mark_read <= mark_read + 6'd1;
      end
      if (response & response_error) begin
        write_error_toggle <= !write_error_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      last_marks[mark_write] <= burst_tile_last;
    end
  end

  assign drained = core_flush & (owed == '0);

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  // An entry is reserved when a tile's last burst is issued, filled by its
  // response and pushed when the completion FIFO has room, so that no
  // response ever waits. While the core is flushing, completions are dropped.
  logic [COMPLETIONS-1:0][9:0] completion_slot;  // packed, as address_entry
  logic       completion_error [COMPLETIONS];
  logic [2:0] reserve_pointer;
  logic [2:0] answer_pointer;
  logic [2:0] push_pointer;
  logic [3:0] answered;

  assign done_push  = (answered != '0) & done_room & !core_flush;
  assign done_slot  = completion_slot[push_pointer];
  assign done_error = completion_error[push_pointer];

  always_ff @(posedge clk) begin
    if (rst | core_flush) begin
      reserve_pointer <= '0;
      answer_pointer  <= '0;
      push_pointer    <= '0;
      reserved        <= '0;
      answered        <= '0;
    end else begin
      if (issue & burst_tile_last) begin
        reserve_pointer <= reserve_pointer + 3'd1;
      end
      if (response_last) begin
        answer_pointer <= answer_pointer + 3'd1;
      end
      if (done_push) begin
        push_pointer <= push_pointer + 3'd1;
      end
      reserved <= reserved + 4'(issue & burst_tile_last) - 4'(done_push);
      answered <= answered + 4'(response_last) - 4'(done_push);
    end
  end

  // Each slot entry has its own clock gate
  for (genvar i = 0; i < COMPLETIONS; i++) begin : g_completion
    logic slot_clk;

    tfe_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (issue & burst_tile_last & (reserve_pointer == 3'(i))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      completion_slot[i] <= burst_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (response_last) begin
      completion_error[answer_pointer] <= response_error;
    end
  end

endmodule
