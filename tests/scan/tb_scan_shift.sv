// ============================================================================
// tb_scan_shift.sv  Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  localparam realtime CORE_PERIOD   = 1.176;
  localparam realtime FABRIC_PERIOD = 1.000;
  localparam realtime RING_PERIOD   = 10.0;
  localparam realtime SCAN_PERIOD   = 10.0;

  // clocks, resets and test pins
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  tfe u_dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The functional clocks run through the shift, as on the tester
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2.0) fab_clk = ~fab_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // One line a shift cycle: the scan_in word taken at the rising edge, then
  // scan_out after it. Each chain's bits come from its own lane of a
  // 64-bit xorshift generator.
  initial begin
    int cycles;
    string path;
    int file;
    logic [63:0] state;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1300;
    end
    if (!$value$plusargs("out=%s", path)) begin
      path = "scan_shift.txt";
    end
    file = $fopen(path, "w");
    state = 64'h9E37_79B9_7F4A_7C15;

    // first word before the first edge
    scan_in = state[31:0];
    #(SCAN_PERIOD / 2.0);

    repeat (cycles) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      $fdisplay(file, "%b %b", scan_in, scan_out);
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[31:0];
      #(SCAN_PERIOD / 2.0);
    end

    $fclose(file);
    $display("shift cycles: %0d", cycles);
    $finish;
  end

endmodule
