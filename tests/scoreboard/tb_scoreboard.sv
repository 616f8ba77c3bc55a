// ============================================================================
// tb_scoreboard.sv  Scoreboard counts with repeated slot completions
// ============================================================================

`timescale 1ns/1ps

module tb_scoreboard;

  localparam realtime PERIOD = 1.176;
  localparam int      SLOTS  = 1024;

  // Cycles from a completion's pop to DONE_COUNT, and from the last slot to
  // canvas_complete, at most
  localparam int COUNT_LATENCY    = 2;
  localparam int COMPLETE_LATENCY = 4;

  // failures shown for each check
  localparam int SHOW_FAILS = 3;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start_viewport = 1'b0;
  logic [10:0] tile_count = '0;
  logic        tile_count_valid = 1'b0;
  logic        done_valid = 1'b0;
  logic [9:0]  done_slot = '0;
  logic        done_error = 1'b0;
  logic        done_pop;
  logic        viewport_busy;
  logic        canvas_complete;
  logic [10:0] done_count;
  logic        event_aborted;
  logic        event_read_error;
  logic        event_write_error;

  tfe_scoreboard u_dut (
    .test_enable       (1'b0),
    .clk               (clk),
    .rst               (rst),
    .abort             (1'b0),
    .table_busy        (1'b0),
    .start_viewport    (start_viewport),
    .tile_count        (tile_count),
    .tile_count_valid  (tile_count_valid),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_error        (done_error),
    .done_pop          (done_pop),
    .fab_error_toggle  (2'b00),
    .fabric_flush      (1'b0),
    .parser_busy       (1'b0),
    .dispatch_busy     (1'b0),
    .reassembly_busy   (1'b0),
    .gather_busy       (1'b0),
    .viewport_busy     (viewport_busy),
    .canvas_complete   (canvas_complete),
    .done_count        (done_count),
    .event_aborted     (event_aborted),
    .event_read_error  (event_read_error),
    .event_write_error (event_write_error)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  bit reported [SLOTS];
  int distinct;
  int taken;
  int repeats;
  int viewport;
  bit open_viewport;
  bit start_edge;
  int history [$];

  int checks;
  int failures;
  int shown [string];

  task automatic fail(string check, string text);
    failures++;
    shown[check] = shown.exists(check) ? shown[check] + 1 : 1;
    if (shown[check] <= SHOW_FAILS) begin
      $display("FAIL %0.3f ns viewport %0d: %s", $realtime, viewport, text);
    end
  endtask

  // The inputs as the scoreboard took them, since the stimulus changes them
  // at the falling edge where the checks run
  logic        count_valid_seen;
  logic [10:0] count_seen;

  // A completion is taken at the edge where done_valid is high
  always @(posedge clk) begin
    count_valid_seen = tile_count_valid;
    count_seen = tile_count;
    if (!rst && open_viewport && done_pop !== done_valid) begin
      fail("pop", $sformatf("done_pop %b with done_valid %b", done_pop, done_valid));
    end
    if (rst) begin
      open_viewport <= 1'b0;
    end else if (start_viewport) begin
      reported = '{default: 1'b0};
      distinct = 0;
      history.delete();
      viewport++;
      start_edge = 1'b1;
      open_viewport <= 1'b1;
    end else if (done_valid) begin
      taken++;
      if (reported[done_slot]) begin
        repeats++;
      end else begin
        reported[done_slot] = 1'b1;
        distinct++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks, half a cycle clear of the edges
  // --------------------------------------------------------------------------

  logic last_complete;
  logic last_busy;
  int   complete_wait;

  always @(negedge clk) begin
    history.push_front(distinct);
    if (history.size() > COUNT_LATENCY + 1) begin
      void'(history.pop_back());
    end

    if (!rst && open_viewport) begin
      checks++;
      if (done_count > distinct) begin
        fail("above", $sformatf("done_count %0d above the %0d distinct slots reported", done_count, distinct));
      end else if (done_count < history[history.size() - 1]) begin
        fail("below", $sformatf("done_count %0d below the %0d distinct slots reported %0d cycles before",
                       done_count, history[history.size() - 1], COUNT_LATENCY));
      end

      // the start edge clears the flags, so their changes count from the next cycle
      if (start_edge) begin
        last_complete = canvas_complete;
        last_busy = viewport_busy;
        start_edge = 1'b0;
      end

      if (canvas_complete && !(count_valid_seen && distinct == count_seen)) begin
        fail("complete", $sformatf("canvas_complete with %0d of %0d slots reported", distinct, count_seen));
      end
      if (last_complete && !canvas_complete) begin
        fail("held", "canvas_complete fell without a start");
      end
      if (count_valid_seen && distinct == count_seen && !canvas_complete) begin
        complete_wait++;
        if (complete_wait == COMPLETE_LATENCY + 1) begin
          fail("late", $sformatf("canvas_complete still low %0d cycles after the last of %0d slots",
                         COMPLETE_LATENCY, count_seen));
        end
      end else begin
        complete_wait = 0;
      end

      if (last_busy && !viewport_busy && !last_complete) begin
        fail("busy", "viewport_busy fell before canvas_complete");
      end
      if (!last_busy && viewport_busy) begin
        fail("busy", "viewport_busy rose without a start");
      end
    end
    last_complete = canvas_complete;
    last_busy = viewport_busy;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic start(int tiles);
    @(negedge clk);
    start_viewport = 1'b1;
    tile_count_valid = 1'b0;
    @(negedge clk);
    start_viewport = 1'b0;
    checks++;
    if (done_count !== '0 || canvas_complete !== 1'b0 || viewport_busy !== 1'b1) begin
      fail("start", $sformatf("after the start: done_count %0d, canvas_complete %b, viewport_busy %b",
                     done_count, canvas_complete, viewport_busy));
    end

    // the list header arrives before the first tile completes
    idle($urandom_range(1, 6));
    tile_count = 11'(tiles);
    tile_count_valid = 1'b1;
    idle(2);
  endtask

  // One completion a cycle, with an idle cycle now and then
  task automatic report(int slots[$]);
    foreach (slots[i]) begin
      done_valid = 1'b1;
      done_slot = 10'(slots[i]);
      done_error = ($urandom_range(7) == 0);
      @(negedge clk);
      if ($urandom_range(5) == 0) begin
        done_valid = 1'b0;
        idle($urandom_range(1, 3));
      end
    end
    done_valid = 1'b0;
  endtask

  // Every slot of a viewport in random order, each reported a second time with
  // a chance of 1 in repeat_one_in, next to the first or anywhere before it
  function automatic void shuffled(int tiles, int repeat_one_in, ref int slots[$]);
    int order[$];
    slots.delete();
    for (int s = 0; s < tiles; s++) begin
      order.push_back(s);
    end
    order.shuffle();
    foreach (order[i]) begin
      slots.push_back(order[i]);
      if ($urandom_range(repeat_one_in - 1) == 0) begin
        if ($urandom_range(3) == 0) begin
          slots.push_back(order[i]);
        end else begin
          slots.insert($urandom_range(slots.size() - 1), order[i]);
        end
      end
    end
  endfunction

  task automatic finish_viewport(int tiles);
    idle(COMPLETE_LATENCY + 2);
    checks++;
    if (done_count != tiles || !canvas_complete || viewport_busy) begin
      fail("end", $sformatf("end: done_count %0d of %0d, canvas_complete %b, viewport_busy %b",
                     done_count, tiles, canvas_complete, viewport_busy));
    end
  endtask

  initial begin
    int seed;
    int slots[$];
    int tiles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    idle(4);
    rst = 1'b0;
    idle(4);

    // The parser numbers the slots, so the block never reports a slot twice.
    // The bench does, to hold the done bits to counting each slot once
    // (Interface specification, section 8).

    // all slots, each reported twice in a row: every bit of every group
    start(SLOTS);
    slots.delete();
    for (int s = 0; s < SLOTS; s++) begin
      slots.push_back(s);
      slots.push_back(s);
    end
    report(slots);
    finish_viewport(SLOTS);

    // repeats after the canvas is complete still count once
    slots.delete();
    for (int i = 0; i < 64; i++) begin
      slots.push_back($urandom_range(SLOTS - 1));
    end
    report(slots);
    finish_viewport(SLOTS);

    // all slots in random order, half of them repeated anywhere later
    start(SLOTS);
    shuffled(SLOTS, 2, slots);
    report(slots);
    finish_viewport(SLOTS);

    // smaller lists
    repeat (6) begin
      tiles = $urandom_range(1, SLOTS - 1);
      start(tiles);
      shuffled(tiles, 3, slots);
      report(slots);
      finish_viewport(tiles);
    end

    // a reset in the middle of a viewport clears the count
    tiles = 200;
    start(tiles);
    shuffled(tiles, 2, slots);
    slots = slots[0:99];
    report(slots);
    idle(2);
    rst = 1'b1;
    idle(2);
    checks++;
    if (done_count !== '0 || canvas_complete !== 1'b0 || viewport_busy !== 1'b0) begin
      fail("reset", $sformatf("in reset: done_count %0d, canvas_complete %b, viewport_busy %b",
                     done_count, canvas_complete, viewport_busy));
    end
    rst = 1'b0;
    idle(4);

    $display("scoreboard: %0d viewports, %0d completions, %0d of them repeats, %0d checks, %0d failed",
             viewport, taken, repeats, checks, failures);
    if (failures == 0 && repeats > 0 && checks > 0) begin
      $display("SCOREBOARD PASS");
    end else begin
      $display("SCOREBOARD FAIL");
    end
    $finish;
  end

  initial begin
    #(200000 * PERIOD);
    $display("FAIL watchdog");
    $display("SCOREBOARD FAIL");
    $finish;
  end

endmodule
