// ============================================================================
// tfe_reset_sync.sv  Domain reset and flush handshake
// ============================================================================

module tfe_reset_sync #(
  parameter int PEERS = 1
) (
  input  logic             clk,
  input  logic             rst_pin_n,
  output logic             rst,
  output logic             flush_req,
  input  logic [PEERS-1:0] peer_req,
  input  logic [PEERS-1:0] peer_ack,
  input  logic [PEERS-1:0] drained,
  output logic [PEERS-1:0] peer_flush,
  output logic [PEERS-1:0] flush_ack,
  output logic [PEERS-1:0] clear_shared
);

  logic             pin_n;
  logic [PEERS-1:0] req_seen;
  logic [PEERS-1:0] ack_seen;
  logic             rst_q;
  logic             flush_req_q;
  logic [PEERS-1:0] ack_q;
  logic [PEERS-1:0] settle_q;

  tfe_sync u_pin_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (pin_n)
  );

  tfe_sync #(.WIDTH(PEERS)) u_req_sync (
    .clk (clk),
    .d   (peer_req),
    .q   (req_seen)
  );

  tfe_sync #(.WIDTH(PEERS)) u_ack_sync (
    .clk (clk),
    .d   (peer_ack),
    .q   (ack_seen)
  );

  // ---------------------------------------------------------------------------
  // Own reset: request, wait for every ack, release after the acks fall
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!pin_n) begin
      rst_q <= 1'b1;
      flush_req_q <= 1'b1;
    end else if (flush_req_q) begin
      if (&ack_seen) begin
        flush_req_q <= 1'b0;
      end
    end else if (~|ack_seen) begin
      rst_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Peer requests: freeze, drain, clear, acknowledge
  // ---------------------------------------------------------------------------

  // The ack stays up for two cycles after the request falls, so the peer's
  // cleared pointers reach our synchronizers before we resume. With our own
  // pin low there is nothing to protect and the ack drops at once.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PEERS; p++) begin
      if (req_seen[p]) begin
        settle_q[p] <= 1'b1;
        if (rst_q || drained[p]) begin
          ack_q[p] <= 1'b1;
        end
      end else if (!pin_n) begin
        settle_q[p] <= 1'b0;
        ack_q[p] <= 1'b0;
      end else if (settle_q[p]) begin
        settle_q[p] <= 1'b0;
      end else begin
        ack_q[p] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign rst = rst_q;
  assign flush_req = flush_req_q;
  assign flush_ack = ack_q;
  assign peer_flush = req_seen | ack_q;
  assign clear_shared = ({PEERS{rst_q}} & (ack_seen | req_seen)) | (req_seen & drained) | ack_q;

endmodule
