// ============================================================================
// tb_handshake.sv  Reset flush handshake of the three domains
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Peer side: one domain answering another's flush request
// ----------------------------------------------------------------------------

// The request and the answering domain's pin pass through synchronizers of
// the unit's kind, so the checker sees what the unit sees at each edge.
module peer_check #(
  parameter string PEER   = "peer",
  parameter string DOMAIN = "domain"
) (
  input logic clk,
  input logic request,
  input logic pin_n,
  input logic rst,
  input logic drained,
  input logic ack,
  input logic peer_flush,
  input logic clear_shared
);

  localparam int SHOW_FAILS = 3;

  logic [1:0] request_sync = '0;
  logic [1:0] pin_sync = '0;
  logic       seen;
  logic       pin_seen;

  assign seen     = request_sync[1];
  assign pin_seen = pin_sync[1];

  always @(posedge clk) begin
    request_sync <= {request_sync[0], request};
    pin_sync     <= {pin_sync[0], pin_n};
  end

  int  failures;
  int  shown [string];
  int  answers;
  int  holds;
  bit  edge_seen;
  bit  edge_pin;
  bit  edge_rst;
  bit  edge_drained;
  bit  edge_ack;
  bit  sampled;
  int  released;

  task automatic fail(string check, string text);
    failures++;
    shown[check] = shown.exists(check) ? shown[check] + 1 : 1;
    if (shown[check] <= SHOW_FAILS) begin
      $display("FAIL %0.3f ns %s acknowledge of %s: %s", $realtime, PEER, DOMAIN, text);
    end
  endtask

  // values that the unit evaluates at this edge
  always @(posedge clk) begin
    edge_seen    = seen;
    edge_pin     = pin_seen;
    edge_rst     = rst;
    edge_drained = drained;
    edge_ack     = ack;
    sampled      = 1'b1;
  end

  always @(negedge clk) begin
    if (sampled && !$isunknown({edge_seen, edge_rst, edge_ack})) begin
      if (!edge_ack && ack) begin
        answers++;
        if (!(edge_seen && (edge_rst || edge_drained))) begin
          fail("rise", $sformatf("rose with request %b, reset %b, drained %b",
                                 edge_seen, edge_rst, edge_drained));
        end
      end
      if (edge_seen && (edge_rst || edge_drained) && !ack) begin
        fail("answer", "not raised with the request seen and the side drained or in reset");
      end
      if (edge_seen && edge_ack && !ack) begin
        fail("drop", "fell while the request was up");
      end

      // With its own pin high the peer keeps the acknowledge for two cycles
      // after the request falls at the synchronizer, then drops it
      // (Specification, section 5.1). With its pin low it may drop it at once.
      if (edge_seen) begin
        released = 0;
      end else if (released >= 0 && (edge_ack || released > 0)) begin
        released++;
        if (released == 1 && edge_pin) begin
          holds++;
          if (!ack) begin
            fail("settle", "fell 1 cycle after the synchronized request, not 2");
          end
        end else if (released == 2) begin
          if (ack) begin
            fail("settle", "still high 2 cycles after the synchronized request");
          end
          released = -1;
        end
      end
    end

    if (seen && !peer_flush) begin
      fail("freeze", "peer_flush low while the request is seen");
    end
    if (ack && !peer_flush) begin
      fail("freeze", "peer_flush low while acknowledging");
    end
    if (ack && !clear_shared) begin
      fail("clear", "clear_shared low while acknowledging");
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Requesting side: one domain's own reset
// ----------------------------------------------------------------------------

module domain_check #(
  parameter string DOMAIN      = "domain",
  parameter int    PEERS       = 1,
  parameter int    HANG_CYCLES = 200
) (
  input logic             clk,
  input logic             pin_n,
  input logic             rst,
  input logic             flush_req,
  input logic [PEERS-1:0] acks,
  input logic [PEERS-1:0] clear_shared
);

  localparam int SHOW_FAILS = 3;

  logic [1:0]       pin_sync = '0;
  logic [PEERS-1:0] ack_meta = '0;
  logic [PEERS-1:0] ack_seen = '0;
  logic             pin_seen;

  assign pin_seen = pin_sync[1];

  always @(posedge clk) begin
    pin_sync <= {pin_sync[0], pin_n};
    ack_meta <= acks;
    ack_seen <= ack_meta;
  end

  int               failures;
  int               shown [string];
  int               resets;
  int               held;
  bit               edge_pin;
  bit               edge_rst;
  bit               edge_request;
  logic [PEERS-1:0] edge_acks;
  bit               sampled;

  task automatic fail(string check, string text);
    failures++;
    shown[check] = shown.exists(check) ? shown[check] + 1 : 1;
    if (shown[check] <= SHOW_FAILS) begin
      $display("FAIL %0.3f ns %s reset: %s", $realtime, DOMAIN, text);
    end
  endtask

  always @(posedge clk) begin
    edge_pin     = pin_seen;
    edge_rst     = rst;
    edge_request = flush_req;
    edge_acks    = ack_seen;
    sampled      = 1'b1;
  end

  always @(negedge clk) begin
    if (sampled && !$isunknown({edge_rst, edge_request})) begin
      if (!edge_pin && !(rst && flush_req)) begin
        fail("enter", $sformatf("pin low at the synchronizer, rst %b flush_req %b", rst, flush_req));
      end
      if (edge_pin && !edge_request && flush_req) begin
        fail("request", "flush_req rose with the pin high");
      end
      if (edge_pin && !edge_rst && rst) begin
        fail("enter", "rst rose with the pin high");
      end
      if (edge_request && !flush_req && !(edge_pin && &edge_acks)) begin
        fail("request", $sformatf("flush_req fell with pin %b, acknowledgements %b", edge_pin, edge_acks));
      end
      if (edge_rst && !rst) begin
        resets++;
        if (!(edge_pin && !edge_request && ~|edge_acks)) begin
          fail("release", $sformatf("rst fell with pin %b, flush_req %b, acknowledgements %b",
                                    edge_pin, edge_request, edge_acks));
        end
      end

      // a handshake that never ends
      held = (rst && edge_pin) ? held + 1 : 0;
      if (held == HANG_CYCLES) begin
        fail("hang", $sformatf("rst still high %0d cycles after the pin rose", HANG_CYCLES));
      end
    end

    for (int p = 0; p < PEERS; p++) begin
      if (rst && ack_seen[p] && !clear_shared[p]) begin
        fail("clear", $sformatf("clear_shared[%0d] low in reset with the acknowledgement seen", p));
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bench: the three units wired as in the top level
// ----------------------------------------------------------------------------

module tb_handshake;

  localparam realtime CORE_PERIOD   = 1.176;
  localparam realtime FABRIC_PERIOD = 1.0;
  localparam realtime RING_PERIOD   = 10.0;

  // Minimum pin low time, in cycles of the domain's clock
  localparam int RESET_CYCLES = 4;

  // Resets applied, and the longest drain of a peer, in its own cycles
  localparam int ROUNDS      = 60;
  localparam int DRAIN_LIMIT = 12;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic       core_rst;
  logic       fab_rst;
  logic       ring_rst;
  logic       core_flush_req;
  logic       fab_flush_req;
  logic       ring_flush_req;
  logic [1:0] core_peer_flush;
  logic [1:0] core_flush_ack;
  logic [1:0] core_clear_shared;
  logic       fab_peer_flush;
  logic       fab_flush_ack;
  logic       fab_clear_shared;
  logic       ring_peer_flush;
  logic       ring_flush_ack;
  logic       ring_clear_shared;
  logic       fab_drained = 1'b0;
  logic       ring_drained = 1'b0;

  int failures;

  initial begin
    #0.137;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.291;
    forever #(FABRIC_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    #1.703;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  // peer 0 is the fabric, peer 1 the ring
  tfe_reset_sync #(.PEERS(2)) u_core_reset (
    .clk          (core_clk),
    .rst_pin_n    (core_rst_n),
    .rst          (core_rst),
    .flush_req    (core_flush_req),
    .peer_req     ({ring_flush_req, fab_flush_req}),
    .peer_ack     ({ring_flush_ack, fab_flush_ack}),
    .drained      (2'b11),
    .peer_flush   (core_peer_flush),
    .flush_ack    (core_flush_ack),
    .clear_shared (core_clear_shared)
  );

  tfe_reset_sync #(.PEERS(1)) u_fabric_reset (
    .clk          (fab_clk),
    .rst_pin_n    (fab_rst_n),
    .rst          (fab_rst),
    .flush_req    (fab_flush_req),
    .peer_req     (core_flush_req),
    .peer_ack     (core_flush_ack[0]),
    .drained      (fab_drained),
    .peer_flush   (fab_peer_flush),
    .flush_ack    (fab_flush_ack),
    .clear_shared (fab_clear_shared)
  );

  tfe_reset_sync #(.PEERS(1)) u_ring_reset (
    .clk          (ring_clk),
    .rst_pin_n    (ring_rst_n),
    .rst          (ring_rst),
    .flush_req    (ring_flush_req),
    .peer_req     (core_flush_req),
    .peer_ack     (core_flush_ack[1]),
    .drained      (ring_drained),
    .peer_flush   (ring_peer_flush),
    .flush_ack    (ring_flush_ack),
    .clear_shared (ring_clear_shared)
  );

  // --------------------------------------------------------------------------
  // Checkers
  // --------------------------------------------------------------------------

  domain_check #(.DOMAIN("core"), .PEERS(2)) u_core_check (
    .clk (core_clk), .pin_n (core_rst_n), .rst (core_rst), .flush_req (core_flush_req),
    .acks ({ring_flush_ack, fab_flush_ack}), .clear_shared (core_clear_shared)
  );

  domain_check #(.DOMAIN("fabric"), .PEERS(1)) u_fabric_check (
    .clk (fab_clk), .pin_n (fab_rst_n), .rst (fab_rst), .flush_req (fab_flush_req),
    .acks (core_flush_ack[0]), .clear_shared (fab_clear_shared)
  );

  domain_check #(.DOMAIN("ring"), .PEERS(1)) u_ring_check (
    .clk (ring_clk), .pin_n (ring_rst_n), .rst (ring_rst), .flush_req (ring_flush_req),
    .acks (core_flush_ack[1]), .clear_shared (ring_clear_shared)
  );

  peer_check #(.PEER("core"), .DOMAIN("fabric")) u_core_fabric_check (
    .clk (core_clk), .request (fab_flush_req), .pin_n (core_rst_n), .rst (core_rst),
    .drained (1'b1), .ack (core_flush_ack[0]), .peer_flush (core_peer_flush[0]),
    .clear_shared (core_clear_shared[0])
  );

  peer_check #(.PEER("core"), .DOMAIN("ring")) u_core_ring_check (
    .clk (core_clk), .request (ring_flush_req), .pin_n (core_rst_n), .rst (core_rst),
    .drained (1'b1), .ack (core_flush_ack[1]), .peer_flush (core_peer_flush[1]),
    .clear_shared (core_clear_shared[1])
  );

  peer_check #(.PEER("fabric"), .DOMAIN("core")) u_fabric_core_check (
    .clk (fab_clk), .request (core_flush_req), .pin_n (fab_rst_n), .rst (fab_rst),
    .drained (fab_drained), .ack (fab_flush_ack), .peer_flush (fab_peer_flush),
    .clear_shared (fab_clear_shared)
  );

  peer_check #(.PEER("ring"), .DOMAIN("core")) u_ring_core_check (
    .clk (ring_clk), .request (core_flush_req), .pin_n (ring_rst_n), .rst (ring_rst),
    .drained (ring_drained), .ack (ring_flush_ack), .peer_flush (ring_peer_flush),
    .clear_shared (ring_clear_shared)
  );

  // --------------------------------------------------------------------------
  // Drains
  // --------------------------------------------------------------------------

  // A peer drains a random number of its cycles after it freezes, and stays
  // drained until the flush ends, as the read and write masters and the ring
  // node do.
  int fab_drain_left;
  int ring_drain_left;

  always @(negedge fab_clk) begin
    if (!fab_peer_flush) begin
      fab_drained = 1'b0;
      fab_drain_left = $urandom_range(DRAIN_LIMIT);
    end else if (fab_drain_left > 0) begin
      fab_drain_left--;
    end else begin
      fab_drained = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_peer_flush) begin
      ring_drained = 1'b0;
      ring_drain_left = $urandom_range(DRAIN_LIMIT);
    end else if (ring_drain_left > 0) begin
      ring_drain_left--;
    end else begin
      ring_drained = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each pin changes on its own clock's falling edge, clear of the sampling
  // edges, after a delay in nanoseconds and for a length in its own cycles.
  task automatic pulse_core(realtime delay, int cycles);
    #(delay);
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric(realtime delay, int cycles);
    #(delay);
    @(negedge fab_clk) fab_rst_n = 1'b0;
    repeat (cycles) @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_ring(realtime delay, int cycles);
    #(delay);
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  function automatic bit quiet();
    return !core_rst && !fab_rst && !ring_rst
           && core_peer_flush == '0 && !fab_peer_flush && !ring_peer_flush
           && core_flush_ack == '0 && !fab_flush_ack && !ring_flush_ack;
  endfunction

  task automatic settle();
    int waited = 0;
    while (!quiet() && waited < 5000) begin
      @(negedge ring_clk);
      waited++;
    end
    repeat ($urandom_range(1, 4)) @(negedge ring_clk);
  endtask

  initial begin
    int seed;
    int pick;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);

    // power-up: every pin low for its minimum length
    fork
      pulse_core(0.0, RESET_CYCLES);
      pulse_fabric(0.0, RESET_CYCLES);
      pulse_ring(0.0, RESET_CYCLES);
    join
    settle();

    // one domain alone, each in turn, then random sets with random overlaps
    for (int round = 0; round < ROUNDS; round++) begin
      pick = (round < 6) ? (1 << (round % 3)) : $urandom_range(1, 7);
      fork
        if (pick[0]) pulse_core(0.001 * $urandom_range(0, 60000), $urandom_range(RESET_CYCLES, 40));
        if (pick[1]) pulse_fabric(0.001 * $urandom_range(0, 60000), $urandom_range(RESET_CYCLES, 40));
        if (pick[2]) pulse_ring(0.001 * $urandom_range(0, 60000), $urandom_range(RESET_CYCLES, 8));
      join
      settle();
      if (!quiet()) begin
        $display("FAIL %t: the domains did not leave reset after round %0d", $realtime, round);
        failures++;
        break;
      end
    end

    verdict();
  end

  initial begin
    #200000.0;
    $display("FAIL watchdog");
    failures++;
    verdict();
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // Every domain must have left reset and every peer must have held its
  // acknowledge with its own pin high at least once, or a rule went unchecked.
  task automatic domain_line(string name, int releases, int failed);
    $display("%s reset: %0d releases, %0d failed", name, releases, failed);
    failures += failed;
    if (releases == 0) begin
      $display("FAIL %s reset: never released", name);
      failures++;
    end
  endtask

  task automatic peer_line(string name, int answers, int holds, int failed);
    $display("%s: %0d answers, %0d holds checked, %0d failed", name, answers, holds, failed);
    failures += failed;
    if (holds == 0) begin
      $display("FAIL %s: no hold checked", name);
      failures++;
    end
  endtask

  task automatic verdict();
    domain_line("core", u_core_check.resets, u_core_check.failures);
    domain_line("fabric", u_fabric_check.resets, u_fabric_check.failures);
    domain_line("ring", u_ring_check.resets, u_ring_check.failures);
    peer_line("core acknowledge of fabric", u_core_fabric_check.answers,
              u_core_fabric_check.holds, u_core_fabric_check.failures);
    peer_line("core acknowledge of ring", u_core_ring_check.answers,
              u_core_ring_check.holds, u_core_ring_check.failures);
    peer_line("fabric acknowledge of core", u_fabric_core_check.answers,
              u_fabric_core_check.holds, u_fabric_core_check.failures);
    peer_line("ring acknowledge of core", u_ring_core_check.answers,
              u_ring_core_check.holds, u_ring_core_check.failures);
    if (failures == 0) begin
      $display("HANDSHAKE PASS");
    end else begin
      $display("HANDSHAKE FAIL");
    end
    $finish;
  endtask

endmodule
