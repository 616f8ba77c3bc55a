// ============================================================================
// tb_dispatch.sv  Dispatcher busy flag against the work that it holds
// ============================================================================

// The dispatcher alone, at CONTEXT_DEPTH 2, with random contexts, fetch
// answers, buffer words (one for each 16 bytes that a fetched tile spans),
// read accepts, link readies, reassembly room and aborts. In every cycle in
// which a pipe requests a fetch, offers a token or reads its buffer, it holds
// a context, and the dispatcher must report itself busy: the scoreboard ends
// an abort only once every unit is idle (specification, section 5).

`timescale 1ns/1ps

module tb_dispatch;

  localparam realtime PERIOD = 1.176;
  localparam int      PIPES  = 8;
  localparam int      CYCLES = 20000;

  // failures shown
  localparam int SHOW_FAILS = 3;

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  logic           abort = 1'b0;
  logic           ctx_valid = 1'b0;
  logic           ctx_ready;
  logic [7:0]     ctx_anchor = '0;
  logic [7:0]     ctx_row = '0;
  logic [7:0]     ctx_col = '0;
  logic           ctx_cdf_reset = 1'b0;
  logic [15:0]    ctx_size = '0;
  logic [9:0]     ctx_slot = '0;
  logic [39:0]    ctx_origin = '0;
  logic [39:0]    ctx_addr = '0;
  logic [7:0]     fetch_valid;
  logic [319:0]   fetch_addr;
  logic [127:0]   fetch_size;
  logic [7:0]     fetch_done = '0;
  logic [7:0]     credit_return;
  logic [7:0]     buf_written = '0;
  logic [7:0]     buf_read;
  logic [63:0]    buf_raddr;
  logic [7:0]     buf_read_accept = '0;
  logic [1023:0]  buf_rdata = '0;
  logic [7:0]     pipe_tok_valid;
  logic [7:0]     pipe_tok_ready = '0;
  logic [7:0]     pipe_tok_cdf_reset;
  logic [63:0]    pipe_tok_anchor;
  logic [63:0]    pipe_tok_row;
  logic [63:0]    pipe_tok_col;
  logic [7:0]     pipe_pay_valid;
  logic [7:0]     pipe_pay_ready = '0;
  logic [7:0]     pipe_pay_last;
  logic [511:0]   pipe_pay_data;
  logic [23:0]    pipe_pay_bytes;
  logic [7:0]     tile_push;
  logic [79:0]    tile_slot;
  logic [319:0]   tile_origin;
  logic [7:0]     tile_room = '1;
  logic           dispatch_busy;

  tfe_dispatch #(.CONTEXT_DEPTH(2)) u_dut (
    .test_enable        (1'b0),
    .clk                (clk),
    .rst                (rst),
    .abort              (abort),
    .ctx_valid          (ctx_valid),
    .ctx_ready          (ctx_ready),
    .ctx_anchor         (ctx_anchor),
    .ctx_row            (ctx_row),
    .ctx_col            (ctx_col),
    .ctx_cdf_reset      (ctx_cdf_reset),
    .ctx_size           (ctx_size),
    .ctx_slot           (ctx_slot),
    .ctx_origin         (ctx_origin),
    .ctx_addr           (ctx_addr),
    .fetch_valid        (fetch_valid),
    .fetch_addr         (fetch_addr),
    .fetch_size         (fetch_size),
    .fetch_done         (fetch_done),
    .credit_return      (credit_return),
    .buf_written        (buf_written),
    .buf_read           (buf_read),
    .buf_raddr          (buf_raddr),
    .buf_read_accept    (buf_read_accept),
    .buf_rdata          (buf_rdata),
    .pipe_tok_valid     (pipe_tok_valid),
    .pipe_tok_ready     (pipe_tok_ready),
    .pipe_tok_cdf_reset (pipe_tok_cdf_reset),
    .pipe_tok_anchor    (pipe_tok_anchor),
    .pipe_tok_row       (pipe_tok_row),
    .pipe_tok_col       (pipe_tok_col),
    .pipe_pay_valid     (pipe_pay_valid),
    .pipe_pay_ready     (pipe_pay_ready),
    .pipe_pay_last      (pipe_pay_last),
    .pipe_pay_data      (pipe_pay_data),
    .pipe_pay_bytes     (pipe_pay_bytes),
    .tile_push          (tile_push),
    .tile_slot          (tile_slot),
    .tile_origin        (tile_origin),
    .tile_room          (tile_room),
    .dispatch_busy      (dispatch_busy)
  );

  always #(PERIOD / 2) clk = ~clk;

  int unsigned seed;
  int          words_owed [PIPES];
  int          busy_checks = 0;
  int          failures = 0;
  int          tokens = 0;
  int          beats = 0;
  int          aborts = 0;

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  // Checks at the falling edge, after the rising edge's updates
  always @(negedge clk) begin
    if (!rst) begin
      if ((fetch_valid | pipe_tok_valid | buf_read) != '0) begin
        busy_checks++;
        if (!dispatch_busy) begin
          failures++;
          if (failures <= SHOW_FAILS) begin
            $display("FAIL %0.3f ns: dispatch_busy low with fetch %b, token %b, read %b",
                     $realtime, fetch_valid, pipe_tok_valid, buf_read);
          end
        end
      end
      tokens += $countones(pipe_tok_valid & pipe_tok_ready);
      beats  += $countones(pipe_pay_valid & pipe_pay_ready);
    end
  end

  // Stimulus, driven after the falling edge
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (words_owed[p]) words_owed[p] = 0;
    repeat (4) @(posedge clk);
    #(PERIOD / 4) rst = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      #(PERIOD / 8);
      // The fetch answered last cycle owes its words to the buffer
      for (int p = 0; p < PIPES; p++) begin
        if (fetch_done[p]) begin
          words_owed[p] += (int'(fetch_addr[p*40 +: 4]) + int'(fetch_size[p*16 +: 16]) + 15) / 16;
        end
      end
      abort = chance(1) && chance(20);
      if (abort) begin
        aborts++;
        foreach (words_owed[p]) words_owed[p] = 0;
      end
      ctx_valid     = chance(30);
      ctx_anchor    = 8'($urandom);
      ctx_row       = 8'($urandom);
      ctx_col       = 8'($urandom);
      ctx_cdf_reset = chance(10);
      ctx_size      = 16'($urandom_range(1, 160));
      ctx_slot      = 10'($urandom);
      ctx_origin    = {$urandom, $urandom} & 40'hff_ffff_fff0;
      ctx_addr      = {$urandom, $urandom} & 40'hff_ffff_ffff;
      for (int p = 0; p < PIPES; p++) begin
        fetch_done[p]      = fetch_valid[p] && chance(20);
        buf_written[p]     = words_owed[p] > 0 && chance(40);
        if (buf_written[p]) words_owed[p]--;
        buf_read_accept[p] = chance(70);
        pipe_tok_ready[p]  = chance(50);
        pipe_pay_ready[p]  = chance(50);
        tile_room[p]       = chance(90);
      end
      buf_rdata = {32{$urandom}};
    end
    @(negedge clk);
    $display("dispatch: %0d cycles, %0d with a fetch, token or read, %0d tokens, %0d beats, %0d aborts, %0d checks failed",
             CYCLES, busy_checks, tokens, beats, aborts, failures);
    if (failures == 0 && busy_checks > CYCLES / 4 && tokens > 100 && beats > 100) begin
      $display("DISPATCH PASS");
    end else begin
      if (failures == 0) $display("FAIL too little traffic for the checks");
      $display("DISPATCH FAIL");
    end
    $finish;
  end

endmodule
