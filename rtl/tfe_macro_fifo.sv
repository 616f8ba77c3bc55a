// ============================================================================
// tfe_macro_fifo.sv  Two-clock 128x128 FIFO on two register files
// ============================================================================

module tfe_macro_fifo (
  input  logic         test_enable,
  input  logic         wr_clk,
  input  logic         wr_hold,
  input  logic         wr_clear,
  input  logic         push,
  output logic         room,
  input  logic [127:0] wdata,
  input  logic         rd_clk,
  input  logic         rd_hold,
  input  logic         rd_clear,
  input  logic         pop,
  output logic         empty,
  output logic [127:0] rdata
);

  localparam int PTR = 8;

  logic [PTR-1:0] wr_bin_q;
  logic [PTR-1:0] wr_gray_q;
  logic [PTR-1:0] wr_bin_next;
  logic [PTR-1:0] fetch_bin_q;
  logic [PTR-1:0] fetch_gray_q;
  logic [PTR-1:0] fetch_bin_next;
  logic [PTR-1:0] rd_gray_seen;
  logic [PTR-1:0] wr_gray_seen;
  logic           write;
  logic           fetch;
  logic           fetch_q;
  logic           take;
  logic [1:0]     buffered;
  logic [1:0]     buffer_limit;
  logic           head_valid_q;
  logic           spare_valid_q;
  logic [127:0]   head_q;
  logic [127:0]   spare_q;
  logic [127:0]   macro_rdata;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  tfe_sync #(.WIDTH(PTR)) u_rd_sync (
    .clk (wr_clk),
    .d   (fetch_gray_q),
    .q   (rd_gray_seen)
  );

  assign room = (wr_gray_q != {~rd_gray_seen[PTR-1:PTR-2], rd_gray_seen[PTR-3:0]})
                && !wr_hold
                && !wr_clear;
  assign write = push && room;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  tfe_sram_2clk_128x64 u_sram_low (
    .test_enable (test_enable),
    .wclk        (wr_clk),
    .write       (write),
    .waddr       (wr_bin_q[PTR-2:0]),
    .wdata       (wdata[63:0]),
    .rclk        (rd_clk),
    .read        (fetch),
    .raddr       (fetch_bin_q[PTR-2:0]),
    .rdata       (macro_rdata[63:0])
  );

  tfe_sram_2clk_128x64 u_sram_high (
    .test_enable (test_enable),
    .wclk        (wr_clk),
    .write       (write),
    .waddr       (wr_bin_q[PTR-2:0]),
    .wdata       (wdata[127:64]),
    .rclk        (rd_clk),
    .read        (fetch),
    .raddr       (fetch_bin_q[PTR-2:0]),
    .rdata       (macro_rdata[127:64])
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  tfe_sync #(.WIDTH(PTR)) u_wr_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_seen)
  );

  // The macro gives its word the cycle after the read, so reads run ahead
  // of the pops into a two-word buffer (head and spare). A read is issued
  // only if the buffer can still take its word, counting the one in flight.
  assign empty = !head_valid_q || rd_hold || rd_clear;
  assign take = pop && !empty;
  assign rdata = head_q;
  assign buffered = 2'(head_valid_q) + 2'(spare_valid_q) + 2'(fetch_q);
  assign buffer_limit = take ? 2'd2 : 2'd1;
  assign fetch = (fetch_gray_q != wr_gray_seen)
                 && !rd_hold
                 && !rd_clear
                 && buffered <= buffer_limit;
  assign fetch_bin_next = fetch_bin_q + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      fetch_bin_q <= '0;
      fetch_gray_q <= '0;
      fetch_q <= 1'b0;
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      fetch_q <= fetch;
      if (fetch) begin
        fetch_bin_q <= fetch_bin_next;
        fetch_gray_q <= fetch_bin_next ^ (fetch_bin_next >> 1);
      end
      if (take) begin
        head_valid_q <= spare_valid_q || fetch_q;
        spare_valid_q <= spare_valid_q && fetch_q;
      end else begin
        head_valid_q <= head_valid_q || fetch_q;
        spare_valid_q <= spare_valid_q || (head_valid_q && fetch_q);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (take || !head_valid_q) begin
      head_q <= spare_valid_q ? spare_q : macro_rdata;
    end
    if (fetch_q && (take ? spare_valid_q : head_valid_q)) begin
      spare_q <= macro_rdata;
    end
  end

endmodule
