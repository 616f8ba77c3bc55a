// ============================================================================
// tfe_axi_write.sv  Canvas write master and tile completions
// ============================================================================

module tfe_axi_write (
  input  logic          clk,
  input  logic          rst,
  input  logic          core_flush,
  output logic          drained,

  output logic          cw_pop,
  input  logic          cw_empty,
  input  logic [127:0]  cw_data,

  output logic          aw_pop,
  input  logic          aw_empty,
  input  logic [39:4]   aw_addr,
  input  logic          aw_tile_last,
  input  logic [9:0]    aw_slot,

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

  // Writes in flight are bounded by the response tracker, and tile
  // completions awaiting their response or the completion FIFO by the
  // completion queue.
  localparam int OUTSTANDING = 64;
  localparam int COMPLETIONS = 8;

  logic       issue;
  logic       response;
  logic [6:0] owed;
  logic [3:0] reserved;
  logic [1:0] address_valid;
  logic [1:0] data_valid;

  assign issue = !cw_empty & !aw_empty & !core_flush & !address_valid[1] & !data_valid[1]
               & (owed != 7'(OUTSTANDING)) & (!aw_tile_last | (reserved != 4'(COMPLETIONS)));

  assign cw_pop   = issue;
  assign aw_pop   = issue;
  assign response = axi_bvalid & axi_bready & (owed != '0);

  // ==========================================================================
  // AW skid
  // ==========================================================================

  logic [35:0] address_entry [2];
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

  always_ff @(posedge clk) begin
    if (address_pop & address_kept[0]) begin
      address_entry[0] <= address_entry[1];
    end else if (issue & !address_kept[0]) begin
      address_entry[0] <= aw_addr;
    end
    if (issue & address_kept[0]) begin
      address_entry[1] <= aw_addr;
    end
  end

  assign axi_awvalid = address_valid[0];
  assign axi_awaddr  = {address_entry[0], 4'd0};
  assign axi_awlen   = 8'd0;

  // ==========================================================================
  // W skid
  // ==========================================================================

  logic [127:0] data_entry [2];
  logic         data_pop;
  logic [1:0]   data_kept;

  assign data_pop  = data_valid[0] & axi_wready;
  assign data_kept = data_pop ? {1'b0, data_valid[1]} : data_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= '0;
    end else begin
      data_valid <= data_kept | (issue ? {data_kept[0], !data_kept[0]} : 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (data_pop & data_kept[0]) begin
      data_entry[0] <= data_entry[1];
    end else if (issue & !data_kept[0]) begin
      data_entry[0] <= cw_data;
    end
    if (issue & data_kept[0]) begin
      data_entry[1] <= cw_data;
    end
  end

  assign axi_wvalid = data_valid[0];
  assign axi_wdata  = data_entry[0];
  assign axi_wlast  = 1'b1;

  // ==========================================================================
  // Responses
  // ==========================================================================

  // One bit per write in flight, in issue order, marks a tile's last beat.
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
      last_marks[mark_write] <= aw_tile_last;
    end
  end

  assign drained = core_flush & (owed == '0);

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  // An entry is reserved when a tile's last beat is issued, filled by its
  // response and pushed when the completion FIFO has room, so that no
  // response ever waits. While the core is flushing, completions are dropped.
  logic [9:0] completion_slot  [COMPLETIONS];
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
      if (issue & aw_tile_last) begin
        reserve_pointer <= reserve_pointer + 3'd1;
      end
      if (response_last) begin
        answer_pointer <= answer_pointer + 3'd1;
      end
      if (done_push) begin
        push_pointer <= push_pointer + 3'd1;
      end
      reserved <= reserved + 4'(issue & aw_tile_last) - 4'(done_push);
      answered <= answered + 4'(response_last) - 4'(done_push);
    end
  end

  always_ff @(posedge clk) begin
    if (issue & aw_tile_last) begin
      completion_slot[reserve_pointer] <= aw_slot;
    end
    if (response_last) begin
      completion_error[answer_pointer] <= response_error;
    end
  end

endmodule
