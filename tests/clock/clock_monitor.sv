// ============================================================================
// clock_monitor.sv  Pulse checks on one clock controller output
// ============================================================================

`timescale 1ns/100fs

module clock_monitor #(
  parameter string   NAME   = "core",
  parameter realtime PERIOD = 1.0
) (
  input logic clk_in,
  input logic scan_clk,
  input logic scan_mode,
  input logic scan_en,
  input logic clk_out
);

  localparam realtime TOLERANCE = 0.002;
  localparam realtime HALF      = PERIOD / 2.0;
  localparam realtime SETTLE    = 0.0002;

  typedef enum {KIND_FUNC, KIND_SCAN, KIND_FAST, KIND_BAD} kind_t;

  realtime in_rise;
  realtime in_fall;
  realtime scan_rise;
  realtime scan_fall;
  realtime out_rise;
  realtime out_fall;
  bit      seen_rise;
  bit      seen_fall;
  kind_t   kind;
  int      errors;
  int      func_pulses;
  realtime fast_rises[$];

  function automatic bit at(realtime a, realtime b);
    return (a - b < TOLERANCE) && (b - a < TOLERANCE);
  endfunction

  task automatic fail(string text);
    errors++;
    $display("FAIL %s %0.4f ns: %s", NAME, $realtime, text);
  endtask

  always @(posedge clk_in) in_rise = $realtime;
  always @(negedge clk_in) in_fall = $realtime;
  always @(posedge scan_clk) scan_rise = $realtime;
  always @(negedge scan_clk) scan_fall = $realtime;

  always @(clk_out) begin
    if ($isunknown(clk_out)) begin
      fail("clk_out unknown");
    end
  end

  // ---------------------------------------------------------------------------
  // Rising edge: low phase width and the source of the pulse
  // ---------------------------------------------------------------------------

  always @(posedge clk_out) begin
    realtime now;
    bit      test_mode;
    bit      shift;
    now = $realtime;
    test_mode = scan_mode;
    shift = scan_en;
    #(SETTLE);
    out_rise = now;
    seen_rise = 1'b1;
    if (seen_fall && now - out_fall < HALF - TOLERANCE) begin
      fail($sformatf("low phase of %0.4f ns", now - out_fall));
    end
    if (!test_mode) begin
      kind = KIND_FUNC;
      func_pulses++;
      if (!at(in_rise, now)) begin
        fail("functional pulse not started by clk_in");
      end
    end else if (shift) begin
      kind = KIND_SCAN;
      if (!at(scan_rise, now)) begin
        fail("pulse in shift not started by scan_clk");
      end
    end else if (at(in_rise, now)) begin
      kind = KIND_FAST;
      fast_rises.push_back(now);
    end else begin
      kind = KIND_BAD;
      fail("pulse in capture not started by clk_in");
    end
  end

  // ---------------------------------------------------------------------------
  // Falling edge: high phase width
  // ---------------------------------------------------------------------------

  always @(negedge clk_out) begin
    realtime now;
    now = $realtime;
    #(SETTLE);
    out_fall = now;
    seen_fall = seen_rise;
    if (seen_rise && now - out_rise < HALF - TOLERANCE) begin
      fail($sformatf("high phase of %0.4f ns", now - out_rise));
    end
    if (kind == KIND_SCAN && !at(scan_fall, now)) begin
      fail("scan pulse not ended by scan_clk");
    end
    if ((kind == KIND_FAST || kind == KIND_FUNC) && !at(in_fall, now)) begin
      fail("fast pulse not ended by clk_in");
    end
  end

  // ---------------------------------------------------------------------------
  // Fast pulses since the last call, in pairs at the full rate
  // ---------------------------------------------------------------------------

  // Returns 1 when the pulses form between min_pairs and max_pairs groups of
  // exactly two, or, with allow_cut, one group of one or two pulses.
  function automatic bit take_pairs(int min_pairs, int max_pairs, bit allow_cut, output int pairs,
                                    output int pulses);
    int group_size;
    int groups[$];
    bit good;
    good = 1'b1;
    group_size = 0;
    foreach (fast_rises[i]) begin
      if (i > 0 && !at(fast_rises[i] - fast_rises[i - 1], PERIOD)) begin
        groups.push_back(group_size);
        group_size = 0;
      end
      group_size++;
    end
    if (group_size > 0) begin
      groups.push_back(group_size);
    end
    pairs = groups.size();
    pulses = fast_rises.size();
    if (allow_cut) begin
      good = pairs <= 1 && (pairs == 0 || groups[0] <= 2);
    end else begin
      good = pairs >= min_pairs && pairs <= max_pairs;
      foreach (groups[i]) begin
        if (groups[i] != 2) begin
          good = 1'b0;
        end
      end
    end
    if (!good) begin
      $display("FAIL %s %0.4f ns: fast pulses in groups %p, expected %0d to %0d pairs",
               NAME, $realtime, groups, min_pairs, max_pairs);
    end
    fast_rises.delete();
    return good;
  endfunction

endmodule
