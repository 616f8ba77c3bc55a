// ============================================================================
// tfe_axi_read.sv  AXI4 read master, fabric side
// ============================================================================

module tfe_axi_read (
  input  logic         test_enable,
  input  logic         clk,
  input  logic         rst,
  input  logic         core_flush,
  output logic         drained,

  output logic         ar_pop,
  input  logic         ar_empty,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  ar_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   ar_len,

  output logic         rr_push,
  input  logic         rr_room,
  output logic [127:0] rr_data,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         read_error_toggle
);

  // --------------------------------------------------------------------------
  // AR skid
  // --------------------------------------------------------------------------

  logic [35:0] ar_beat;
  logic [3:0]  ar_last;
  logic        spare_valid;
  logic [35:0] spare_beat;
  logic [3:0]  spare_last;
  logic        ar_free;
  logic        ar_sent;

  // The pop looks only at the spare slot, not at axi_arready.
  assign ar_pop  = !rst & !ar_empty & !spare_valid & !core_flush;
  assign ar_free = !axi_arvalid | axi_arready;
  assign ar_sent = axi_arvalid & axi_arready;

  // A flush drops the spare descriptor but lets a presented one complete.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (ar_free) begin
      axi_arvalid <= !core_flush & (spare_valid | ar_pop);
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= !core_flush & (spare_valid | ar_pop);
    end
  end

  // The presented descriptor loads on ar_free, its clock gated in two banks
  logic [39:0] ar_next;

  assign ar_next = spare_valid ? {spare_last, spare_beat} : {ar_len, ar_addr[39:4]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_ar
    logic bank_clk;

    tfe_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (ar_free),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    if (bank == 0) begin : g_low
      always_ff @(posedge bank_clk) begin
        ar_beat[19:0] <= ar_next[19:0];
      end
    end else begin : g_high
      always_ff @(posedge bank_clk) begin
        {ar_last, ar_beat[35:20]} <= ar_next[39:20];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_beat <= ar_addr[39:4];
      spare_last <= ar_len;
    end
  end

  assign axi_araddr = {ar_beat, 4'b0000};
  assign axi_arlen  = {4'd0, ar_last};

  // --------------------------------------------------------------------------
  // R skid
  // --------------------------------------------------------------------------

  logic         beat;
  logic         head_valid;
  logic         tail_valid;
  logic [127:0] tail_data;
  logic         head_free;
  logic         head_next;
  logic         tail_next;

  assign beat      = axi_rvalid & axi_rready;
  assign rr_push   = head_valid & rr_room & !core_flush;
  assign head_free = !head_valid | rr_push;
  assign head_next = !core_flush & (head_free ? (tail_valid | beat) : 1'b1);
  assign tail_next = !core_flush & (head_free ? (tail_valid & beat) : (tail_valid | beat));

  // rready is registered, so it drops while a beat could still arrive. It is
  // held low only when both slots would be full.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      head_valid <= head_next;
      tail_valid <= tail_next;
      axi_rready <= !(head_next & tail_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      rr_data <= tail_valid ? tail_data : axi_rdata;
    end
    if (!tail_valid | head_free) begin
      tail_data <= axi_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding bursts and drain
  // --------------------------------------------------------------------------

  logic       ar_sent_q;
  logic       last_q;
  logic [6:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_sent_q   <= 1'b0;
      last_q      <= 1'b0;
      outstanding <= '0;
      drained     <= 1'b0;
    end else begin
      ar_sent_q   <= ar_sent;
      last_q      <= beat & axi_rlast;
      outstanding <= outstanding + {6'd0, ar_sent_q} - {6'd0, last_q};
      drained     <= core_flush & !axi_arvalid & !ar_sent_q & (outstanding == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Read error toggle
  // --------------------------------------------------------------------------

  // Toggles are spaced four cycles apart so that the slower core clock sees
  // every change. Errors in between are merged into the next toggle.
  logic       error_q;
  logic       error_pending;
  logic [1:0] error_gap;
  logic       error_fire;

  assign error_fire = (error_pending | error_q) & (error_gap == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q           <= 1'b0;
      error_pending     <= 1'b0;
      error_gap         <= '0;
      read_error_toggle <= 1'b0;
    end else begin
      error_q <= beat & axi_rresp[1] & !core_flush;
      if (error_fire) begin
        error_pending     <= 1'b0;
        error_gap         <= 2'd3;
        read_error_toggle <= !read_error_toggle;
      end else begin
        error_pending <= error_pending | error_q;
        error_gap     <= error_gap - {1'b0, error_gap != '0};
      end
    end
  end

endmodule
