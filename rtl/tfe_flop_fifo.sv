// ============================================================================
// tfe_flop_fifo.sv  Small two-clock FIFO in flops
// ============================================================================

module tfe_flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_hold,
  input  logic             wr_clear,
  input  logic             push,
  output logic             room,
  input  logic [WIDTH-1:0] wdata,
  input  logic             rd_clk,
  input  logic             rd_hold,
  input  logic             rd_clear,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] rdata
);

  localparam int ADDR = $clog2(DEPTH);
  localparam int PTR  = ADDR + 1;

  logic [WIDTH-1:0] storage_q [DEPTH];
  logic [PTR-1:0]   wr_bin_q;
  logic [PTR-1:0]   wr_gray_q;
  logic [PTR-1:0]   wr_bin_next;
  logic [PTR-1:0]   rd_bin_q;
  logic [PTR-1:0]   rd_gray_q;
  logic [PTR-1:0]   rd_bin_next;
  logic [PTR-1:0]   rd_gray_seen;
  logic [PTR-1:0]   wr_gray_seen;
  logic             write;
  logic             read;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  tfe_sync #(.WIDTH(PTR)) u_rd_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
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

  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage_q[wr_bin_q[ADDR-1:0]] <= wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  tfe_sync #(.WIDTH(PTR)) u_wr_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_seen)
  );

  assign empty = (rd_gray_q == wr_gray_seen) || rd_hold || rd_clear;
  assign read = pop && !empty;
  assign rd_bin_next = rd_bin_q + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (read) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Words are read across the clock boundary. The read pointer only reaches
  // a word after its write pointer has come through the synchronizer.
  assign rdata = storage_q[rd_bin_q[ADDR-1:0]];

endmodule
