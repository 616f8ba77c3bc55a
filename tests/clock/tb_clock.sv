// ============================================================================
// tb_clock.sv  Clock controller and ring clock select testbench
// ============================================================================

`timescale 1ns/100fs

module tb_clock;

  localparam realtime CORE_PERIOD   = 1.176;
  localparam realtime FABRIC_PERIOD = 1.000;
  localparam realtime RING_PERIOD   = 10.0;
  localparam realtime SCAN_HIGH     = 5.0;
  localparam realtime STEP          = 0.025;
  localparam realtime COMMON_PERIOD = 147.0;
  localparam realtime SCAN_OFFSET   = 0.0005;
  localparam int      PHASES        = 48;
  localparam int      CUT_STEPS     = 160;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_out;
  logic fabric_out;
  logic ring_out;

  int passed;
  int failed;
  int mux_errors;
  int dropped_triggers;
  int taken_triggers;
  int cut_pulses[3];

  // ---------------------------------------------------------------------------
  // Sources and designs
  // ---------------------------------------------------------------------------

  // Both fast clocks fall together at every multiple of COMMON_PERIOD, where
  // the mode pin is changed with every source low.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2.0) fab_clk = ~fab_clk;

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  tfe_clock_ctrl u_core_clock (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (core_out)
  );

  tfe_clock_ctrl u_fabric_clock (
    .clk_in    (fab_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (fabric_out)
  );

  tfe_clock_mux u_ring_clock (
    .clk_in    (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_out)
  );

  clock_monitor #(.NAME("core"), .PERIOD(CORE_PERIOD)) u_core_monitor (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (core_out)
  );

  clock_monitor #(.NAME("fabric"), .PERIOD(FABRIC_PERIOD)) u_fabric_monitor (
    .clk_in    (fab_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (fabric_out)
  );

  // ---------------------------------------------------------------------------
  // Ring clock select follows its selected source at every event
  // ---------------------------------------------------------------------------

  always @(ring_clk or scan_clk or scan_mode or ring_out) begin
    #(0.0002);
    if (ring_out !== (scan_mode ? scan_clk : ring_clk)) begin
      mux_errors++;
      $display("FAIL ring %0.4f ns: clk_out %b, scan_mode %b", $realtime, ring_out, scan_mode);
    end
  end

  // ---------------------------------------------------------------------------
  // Scoring
  // ---------------------------------------------------------------------------

  int core_errors_seen;
  int fabric_errors_seen;
  int mux_errors_seen;

  task automatic mark();
    core_errors_seen = u_core_monitor.errors;
    fabric_errors_seen = u_fabric_monitor.errors;
    mux_errors_seen = mux_errors;
  endtask

  task automatic score(string name, bit good);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // A window passes when its monitor saw no fault and its pulses group as
  // expected.
  task automatic score_window(string name, int min_pairs, int max_pairs, bit allow_cut);
    int  core_pairs;
    int  fabric_pairs;
    int  core_pulses;
    int  fabric_pulses;
    bit  core_good;
    bit  fabric_good;
    core_good = u_core_monitor.take_pairs(min_pairs, max_pairs, allow_cut,
                                          core_pairs, core_pulses);
    fabric_good = u_fabric_monitor.take_pairs(min_pairs, max_pairs, allow_cut,
                                              fabric_pairs, fabric_pulses);
    score({"core ", name}, core_good && u_core_monitor.errors == core_errors_seen);
    score({"fabric ", name}, fabric_good && u_fabric_monitor.errors == fabric_errors_seen);
    score({"ring ", name}, mux_errors == mux_errors_seen);
    if (max_pairs == 2) begin
      dropped_triggers += (core_pairs == 1) + (fabric_pairs == 1);
      taken_triggers += (core_pairs == 2) + (fabric_pairs == 2);
    end
    if (allow_cut && core_pulses <= 2 && fabric_pulses <= 2) begin
      cut_pulses[core_pulses]++;
      cut_pulses[fabric_pulses]++;
    end
    mark();
  endtask

  // ---------------------------------------------------------------------------
  // Tester actions
  // ---------------------------------------------------------------------------

  task automatic wait_until(realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // Returns at the rising edge; the falling edge follows on its own.
  task automatic scan_pulse(realtime rise, realtime high);
    wait_until(rise);
    scan_clk = 1'b1;
    fork
      begin
        #(high);
        scan_clk = 1'b0;
      end
    join_none
  endtask

  // Next time at least 5 ns away whose phase to clk_in of the core is the
  // given offset. Tester events sit half a picosecond off the clocks' grid,
  // so none falls in the same time step as a clock edge.
  function automatic realtime core_phase(realtime offset);
    realtime start;
    start = $realtime + SCAN_HIGH;
    return ($floor(start / CORE_PERIOD) + 1.0) * CORE_PERIOD + offset + SCAN_OFFSET;
  endfunction

  // Mode changes wait for a point where every source is low.
  task automatic change_mode(logic mode);
    realtime when;
    do begin
      when = ($floor($realtime / COMMON_PERIOD) + 1.0) * COMMON_PERIOD + 0.1;
      wait_until(when);
    end while (ring_clk !== 1'b0);
    scan_mode = mode;
  endtask

  task automatic functional_phase(string name);
    int core_start;
    int fabric_start;
    int expected;
    int count;
    mark();
    core_start = u_core_monitor.func_pulses;
    fabric_start = u_fabric_monitor.func_pulses;
    #200.0;
    expected = int'(200.0 / CORE_PERIOD);
    score({"core ", name}, u_core_monitor.errors == core_errors_seen
                           && u_core_monitor.func_pulses - core_start >= expected);
    expected = int'(200.0 / FABRIC_PERIOD);
    score({"fabric ", name}, u_fabric_monitor.errors == fabric_errors_seen
                             && u_fabric_monitor.func_pulses - fabric_start >= expected);
    score({"ring ", name}, mux_errors == mux_errors_seen);
    void'(u_core_monitor.take_pairs(0, 0, 1'b0, expected, count));
    void'(u_fabric_monitor.take_pairs(0, 0, 1'b0, expected, count));
    mark();
  endtask

  // Shift, capture with one trigger, shift. scan_en falls fall_offset after
  // the last shift edge. scan_clk then stays low for one period after the
  // trigger, and scan_en rises rise_offset after the trigger.
  task automatic capture_window(int phase, realtime fall_offset, realtime rise_offset);
    realtime start;
    start = core_phase(phase * STEP);
    scan_pulse(start, SCAN_HIGH);
    scan_pulse(start + 10.0, SCAN_HIGH);
    wait_until(start + 10.0 + fall_offset);
    scan_en = 1'b0;
    scan_pulse(start + 20.0, SCAN_HIGH);
    wait_until(start + 20.0 + rise_offset);
    scan_en = 1'b1;
    scan_pulse(start + 40.0, SCAN_HIGH);
    scan_pulse(start + 50.0, SCAN_HIGH);
    #(SCAN_HIGH);
    score_window($sformatf("capture phase %0d fall %0.1f rise %0.1f",
                           phase, fall_offset, rise_offset), 1, 1, 1'b0);
  endtask

  // A second trigger follows the first by gap, while the first pair is
  // pending or running. It is dropped or gives a second whole pair.
  task automatic double_trigger_window(int phase, realtime gap);
    realtime start;
    start = core_phase(phase * STEP);
    scan_pulse(start, SCAN_HIGH);
    wait_until(start + 3.0);
    scan_en = 1'b0;
    scan_pulse(start + 10.0, 0.7);
    scan_pulse(start + 10.0 + gap, 0.7);
    wait_until(start + 27.5);
    scan_en = 1'b1;
    scan_pulse(start + 30.0, SCAN_HIGH);
    scan_pulse(start + 40.0, SCAN_HIGH);
    #(SCAN_HIGH);
    score_window($sformatf("double trigger phase %0d gap %0.1f", phase, gap), 1, 2, 1'b0);
  endtask

  // scan_en rises while the pair runs: the pair may be cut short, but only
  // between whole pulses.
  task automatic cut_window(int step);
    realtime start;
    start = core_phase(0.0);
    scan_pulse(start, SCAN_HIGH);
    wait_until(start + 3.0);
    scan_en = 1'b0;
    scan_pulse(start + 10.0, SCAN_HIGH);
    wait_until(start + 10.0 + 2.5 + step * STEP);
    scan_en = 1'b1;
    scan_pulse(start + 20.0, SCAN_HIGH);
    scan_pulse(start + 30.0, SCAN_HIGH);
    #(SCAN_HIGH);
    score_window($sformatf("shift entered %0.3f ns after trigger", 2.5 + step * STEP), 0, 1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    static realtime fall_offsets[4] = '{1.0, 5.0, 6.5, 7.5};
    static realtime rise_offsets[3] = '{9.5, 13.5, 17.5};
    static realtime gaps[4] = '{1.5, 3.0, 4.5, 6.0};

    functional_phase("functional before test");

    scan_en = 1'b1;
    change_mode(1'b1);
    mark();

    for (int phase = 0; phase < PHASES; phase++) begin
      capture_window(phase, fall_offsets[phase % 4], rise_offsets[phase % 3]);
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      double_trigger_window(phase, gaps[phase % 4]);
    end
    for (int step = 0; step < CUT_STEPS; step++) begin
      cut_window(step);
    end

    change_mode(1'b0);
    scan_en = 1'b0;
    functional_phase("functional after test");

    $display("second triggers dropped %0d, taken %0d", dropped_triggers, taken_triggers);
    $display("pairs cut by shift to 0, 1, 2 pulses: %0d, %0d, %0d",
             cut_pulses[0], cut_pulses[1], cut_pulses[2]);
    if (failed == 0) begin
      $display("CLOCK PASS");
    end else begin
      $display("CLOCK FAIL");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000.0;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
