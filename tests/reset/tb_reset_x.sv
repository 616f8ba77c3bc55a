// ============================================================================
// tb_reset_x.sv  Control outputs known after minimum-length resets
// ============================================================================

`timescale 1ns/1ps

module tb_reset_x;

  localparam realtime CORE_PERIOD   = 1.176;
  localparam realtime FABRIC_PERIOD = 1.000;
  localparam realtime RING_PERIOD   = 10.0;
  localparam realtime SCAN_PERIOD   = 10.0;

  // Minimum pin low time, in cycles of the domain's clock
  localparam int RESET_CYCLES = 4;

  // Logic held after a minimum pulse, at most, in cycles from the pin falling
  localparam int CORE_HELD   = 107;
  localparam int FABRIC_HELD = 26;
  localparam int RING_HELD   = 15;

  localparam realtime RUN_TIME = 2000.0;

  // clocks, resets and test pins
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  // register ring
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_resp = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_resp;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         ring_out_ready = 1'b0;
  logic         ring_irq;

  // AXI4
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp = '0;

  // pipe links
  logic [7:0]   pipe_tok_valid;
  logic [7:0]   pipe_tok_ready = '0;
  logic [7:0]   pipe_tok_cdf_reset;
  logic [63:0]  pipe_tok_anchor;
  logic [63:0]  pipe_tok_row;
  logic [63:0]  pipe_tok_col;
  logic [7:0]   pipe_pay_valid;
  logic [7:0]   pipe_pay_ready = '0;
  logic [7:0]   pipe_pay_last;
  logic [511:0] pipe_pay_data;
  logic [23:0]  pipe_pay_bytes;
  logic [7:0]   pipe_pix_valid = '0;
  logic [7:0]   pipe_pix_ready;
  logic [7:0]   pipe_pix_last = '0;
  logic [511:0] pipe_pix_data = '0;

  // Every downstream ready is held low, so that a valid without a reset
  // keeps its unknown instead of being cleared by a transfer
  tfe u_dut (.*);

  // --------------------------------------------------------------------------
  // Clocks and reset pins
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2.0) fab_clk = ~fab_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Every pin is low from power-up for its minimum length alone
  initial begin
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * FABRIC_PERIOD);
    fab_rst_n = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Control outputs by domain
  // --------------------------------------------------------------------------

  wire [31:0] core_controls = {pipe_tok_valid, pipe_pay_valid, pipe_pay_last, pipe_pix_ready};
  wire [5:0]  fabric_controls = {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready};
  // The ring packet fields (write, resp, addr, data) count only with valid
  wire [2:0]  ring_controls = {ring_in_ready, ring_out_valid, ring_irq};

  int core_edges;
  int fabric_edges;
  int ring_edges;
  int unknowns;
  int checks;

  // Sampled on the falling edge, half a cycle clear of the flops
  always @(negedge core_clk) begin
    core_edges++;
    if (core_edges >= CORE_HELD) begin
      checks++;
      if ($isunknown(core_controls)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("core controls unknown at %t (cycle %0d): tok_valid %b pay_valid %b pay_last %b pix_ready %b",
                 $realtime, core_edges, pipe_tok_valid, pipe_pay_valid, pipe_pay_last, pipe_pix_ready);
        end
      end
    end
  end

  always @(negedge fab_clk) begin
    fabric_edges++;
    if (fabric_edges >= FABRIC_HELD) begin
      checks++;
      if ($isunknown(fabric_controls)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("fabric controls unknown at %t (cycle %0d): arvalid rready awvalid wvalid wlast bready %b",
                 $realtime, fabric_edges, fabric_controls);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= RING_HELD) begin
      checks++;
      if ($isunknown(ring_controls) || $isunknown(scan_out)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("ring controls unknown at %t (cycle %0d): in_ready %b out_valid %b irq %b scan_out %h",
                 $realtime, ring_edges, ring_in_ready, ring_out_valid, ring_irq, scan_out);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RUN_TIME);
    $display("reset checks: %0d samples, %0d with an unknown control output", checks, unknowns);
    if (unknowns == 0 && checks > 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL");
    end
    $finish;
  end

endmodule
