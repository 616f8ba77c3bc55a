// ============================================================================
// tfe_canvas_buffer.sv  Canvas regions and burst descriptor queue
// ============================================================================

module tfe_canvas_buffer #(
  parameter int DESCRIPTOR_WIDTH = 53
) (
  input  logic                        test_enable,
  input  logic                        wr_clk,
  input  logic                        wr_hold,
  input  logic                        wr_clear,
  input  logic                        write,
  input  logic [2:0]                  write_pipe,
  input  logic [127:0]                wdata,
  input  logic                        push,
  input  logic [DESCRIPTOR_WIDTH-1:0] descriptor,
  output logic [7:0]                  region_room_one,
  output logic [7:0]                  region_room_two,
  output logic                        queue_room_one,
  output logic                        queue_room_two,

  input  logic                        rd_clk,
  input  logic                        rd_hold,
  input  logic                        rd_clear,
  input  logic                        pop,
  output logic                        queue_empty,
  output logic [DESCRIPTOR_WIDTH-1:0] queue_head,
  input  logic                        fetch,
  input  logic [2:0]                  fetch_pipe,
  output logic [127:0]                rdata
);

  localparam int PIPES = 8;
  localparam int PTR   = 5;
  localparam int DEPTH = 16;

  function automatic logic [PTR-1:0] gray_to_binary(input logic [PTR-1:0] gray);
    logic [PTR-1:0] binary;
    binary[PTR-1] = gray[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic           accepting;
  logic           taken;
  logic           queued;
  logic [PTR-1:0] region_write [PIPES];
  logic [PTR-1:0] region_read  [PIPES];

  assign accepting = !wr_hold && !wr_clear;
  assign taken     = write && accepting;
  assign queued    = push && accepting;

  // ==========================================================================
  // Regions
  // ==========================================================================

  for (genvar p = 0; p < PIPES; p++) begin : g_region

    logic [PTR-1:0] wr_bin_q;
    logic [PTR-1:0] rd_bin_q;
    logic [PTR-1:0] rd_gray_q;
    logic [PTR-1:0] rd_gray_seen;
    logic [PTR-1:0] rd_bin_seen_q;
    logic [PTR-1:0] used;
    logic [PTR-1:0] rd_bin_next;

    // write pointer, core
    always_ff @(posedge wr_clk) begin
      if (wr_clear) begin
        wr_bin_q <= '0;
      end else if (taken && (write_pipe == 3'(p))) begin
        wr_bin_q <= wr_bin_q + 1'b1;
      end
    end

    // The crossed read pointer is turned to binary in a register of its own,
    // so the room logic ahead of the grant starts at a flop.
    tfe_sync #(.WIDTH(PTR)) u_rd_sync (
      .clk (wr_clk),
      .d   (rd_gray_q),
      .q   (rd_gray_seen)
    );

    always_ff @(posedge wr_clk) begin
      if (wr_clear) begin
        rd_bin_seen_q <= '0;
      end else begin
        rd_bin_seen_q <= gray_to_binary(rd_gray_seen);
      end
    end

    assign used               = wr_bin_q - rd_bin_seen_q;
    assign region_room_one[p] = accepting && (used <= PTR'(DEPTH - 1));
    assign region_room_two[p] = accepting && (used <= PTR'(DEPTH - 2));

    // read pointer, fabric
    assign rd_bin_next = rd_bin_q + 1'b1;

    always_ff @(posedge rd_clk) begin
      if (rd_clear) begin
        rd_bin_q  <= '0;
        rd_gray_q <= '0;
      end else if (fetch && (fetch_pipe == 3'(p))) begin
        rd_bin_q  <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end

    assign region_write[p] = wr_bin_q;
    assign region_read[p]  = rd_bin_q;
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [6:0] waddr;
  logic [6:0] raddr;

  assign waddr = {write_pipe, region_write[write_pipe][3:0]};
  assign raddr = {fetch_pipe, region_read[fetch_pipe][3:0]};

  tfe_sram_2clk_128x64 u_sram_low (
    .test_enable (test_enable),
    .wclk        (wr_clk),
    .write       (taken),
    .waddr       (waddr),
    .wdata       (wdata[63:0]),
    .rclk        (rd_clk),
    .read        (fetch),
    .raddr       (raddr),
    .rdata       (rdata[63:0])
  );

  tfe_sram_2clk_128x64 u_sram_high (
    .test_enable (test_enable),
    .wclk        (wr_clk),
    .write       (taken),
    .waddr       (waddr),
    .wdata       (wdata[127:64]),
    .rclk        (rd_clk),
    .read        (fetch),
    .raddr       (raddr),
    .rdata       (rdata[127:64])
  );

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  logic [DESCRIPTOR_WIDTH-1:0] storage_q [DEPTH];
  logic [PTR-1:0]              wr_bin_q;
  logic [PTR-1:0]              wr_gray_q;
  logic [PTR-1:0]              wr_bin_next;
  logic [PTR-1:0]              rd_bin_q;
  logic [PTR-1:0]              rd_gray_q;
  logic [PTR-1:0]              rd_bin_next;
  logic [PTR-1:0]              rd_gray_seen;
  logic [PTR-1:0]              rd_bin_seen_q;
  logic [PTR-1:0]              wr_gray_seen;
  logic [PTR-1:0]              queue_used;
  logic                        read;

  // write side, core
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (queued) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (queued) begin
      storage_q[wr_bin_q[3:0]] <= descriptor;
    end
  end

  tfe_sync #(.WIDTH(PTR)) u_rd_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_seen)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      rd_bin_seen_q <= '0;
    end else begin
      rd_bin_seen_q <= gray_to_binary(rd_gray_seen);
    end
  end

  assign queue_used     = wr_bin_q - rd_bin_seen_q;
  assign queue_room_one = accepting && (queue_used <= PTR'(DEPTH - 1));
  assign queue_room_two = accepting && (queue_used <= PTR'(DEPTH - 2));

  // read side, fabric
  tfe_sync #(.WIDTH(PTR)) u_wr_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_seen)
  );

  assign queue_empty = (rd_gray_q == wr_gray_seen) || rd_hold || rd_clear;
  assign read        = pop && !queue_empty;
  assign rd_bin_next = rd_bin_q + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (read) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Descriptors are read across the clock boundary. The read pointer only
  // reaches an entry after its write pointer has come through the synchronizer.
  assign queue_head = storage_q[rd_bin_q[3:0]];

endmodule
