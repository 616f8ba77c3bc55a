// ============================================================================
// tfe_sram_2clk_128x64.sv  Two-clock 128x64 register file wrapper
// ============================================================================

module tfe_sram_2clk_128x64 (
  input  logic        test_enable,
  input  logic        wclk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic macro_wclk;
  logic macro_rclk;

  // Clock gates
  tfe_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (macro_wclk)
  );

  tfe_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (macro_rclk)
  );

  // Macro
  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rclk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
