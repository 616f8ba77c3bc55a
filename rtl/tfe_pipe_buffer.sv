// ============================================================================
// tfe_pipe_buffer.sv  Single-port pipe buffer, write priority
// ============================================================================

module tfe_pipe_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         write,
  input  logic [7:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         read,
  input  logic [7:0]   raddr,
  output logic         read_accept,
  output logic [127:0] rdata
);

  assign read_accept = read & !write;

  tfe_sram_256x128 u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (write | read),
    .write       (write),
    .addr        (write ? waddr : raddr),
    .wdata       (wdata),
    .rdata       (rdata)
  );

endmodule
