// ============================================================================
// tb_sram_clock.sv  Clock gates of the three SRAM wrappers
// ============================================================================

// Each wrapper is instantiated directly, with the sim/ macro models and the
// kit's ICG model. A checker on each macro clock pin counts the rising edges
// at the pin in every cycle of the wrapper's input clock (from one input
// rising edge to the next) and holds them to the rule of the cycle's mode:
//
//   functional, capture (test_enable 0):
//     access cycle (the macro's own enable pin high at the edge): exactly one
//       macro edge, in the same time step as the input edge;
//     gate enable low at the edge: no macro edge;
//     gate enable high without an access (a gate whose enable is a superset
//       of the access): at most one, at the input edge;
//   shift (test_enable 1): exactly one macro edge, at the input edge.
//
// A reference memory in each bench checks that every read returns the data
// of the last write before it, which the macro only gives when it samples
// the access cycle's inputs, before the driving flops update.

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Edge checker on one macro clock pin
// ----------------------------------------------------------------------------

module sram_gate_check #(
  parameter string WRAPPER = "wrapper",
  parameter string PIN     = "clk"
) (
  input logic clk_in,       // wrapper's input clock
  input logic enable,       // the gate's own enable (wrapper port)
  input logic access,       // the macro's enable pin
  input logic test_enable,
  input logic macro_clk,    // the macro's clock pin
  input int   mode          // 0 functional, 1 capture, 2 shift, else none
);

  localparam int MODES      = 3;
  localparam int SHOW_FAILS = 5;

  realtime edges[$];
  realtime start;
  bit      open_cycle;
  bit      c_enable;
  bit      c_access;
  bit      c_test;
  int      c_mode;

  int cycles[MODES];
  int access_cycles[MODES];
  int idle_cycles[MODES];
  int enable_only[MODES];
  int errors[MODES];
  int stray_errors;

  function automatic string mode_name(int m);
    case (m)
      0:       return "functional";
      1:       return "capture";
      2:       return "shift";
      default: return "none";
    endcase
  endfunction

  task automatic fail(int m, realtime when, string text);
    if (m >= 0 && m < MODES) begin
      errors[m]++;
      if (errors[m] > SHOW_FAILS) begin
        return;
      end
    end else begin
      stray_errors++;
    end
    $display("FAIL %s %s %s %0.3f ns: %s", WRAPPER, PIN, mode_name(m), when, text);
  endtask

  always @(posedge macro_clk) begin
    edges.push_back($realtime);
  end

  always @(macro_clk) begin
    if ($isunknown(macro_clk)) begin
      fail(mode, $realtime, "macro clock pin unknown");
    end
  end

  // Ends the open cycle at t_end: the edges before t_end are its own.
  task automatic close_cycle(realtime t_end);
    int      count;
    bit      late;
    realtime edge_time;
    realtime late_time;
    count = 0;
    late = 1'b0;
    while (edges.size() > 0 && edges[0] < t_end) begin
      edge_time = edges.pop_front();
      if (!open_cycle) begin
        fail(mode, edge_time, "macro edge before any input edge");
        continue;
      end
      if (edge_time != start) begin
        late = 1'b1;
        late_time = edge_time;
      end
      count++;
    end
    if (!open_cycle) begin
      return;
    end
    open_cycle = 1'b0;
    if (c_mode < 0 || c_mode >= MODES) begin
      return;
    end
    cycles[c_mode]++;
    if (c_test) begin
      if (c_enable) access_cycles[c_mode]++;
      else          idle_cycles[c_mode]++;
      if (count != 1) begin
        fail(c_mode, start, $sformatf("%0d macro edges for one input edge with test_enable 1 (enable %b)",
                                       count, c_enable));
      end
    end else if (c_access) begin
      access_cycles[c_mode]++;
      if (count == 0) begin
        fail(c_mode, start, "no macro edge in an access cycle (enable 1)");
      end else if (count > 1) begin
        fail(c_mode, start, $sformatf("%0d macro edges in an access cycle", count));
      end
    end else if (!c_enable) begin
      idle_cycles[c_mode]++;
      if (count != 0) begin
        fail(c_mode, start, $sformatf("%0d macro edge(s) in a cycle with enable 0", count));
      end
    end else begin
      enable_only[c_mode]++;
      if (count > 1) begin
        fail(c_mode, start, $sformatf("%0d macro edges in a cycle with the gate enabled and no access",
                                       count));
      end
    end
    if (late) begin
      fail(c_mode, start, $sformatf("macro edge at %0.3f ns, not in the input edge's time step",
                                     late_time));
    end
  endtask

  always @(posedge clk_in) begin
    close_cycle($realtime);
    start = $realtime;
    c_enable = enable;
    c_access = access;
    c_test = test_enable;
    c_mode = mode;
    open_cycle = 1'b1;
    if ($isunknown({enable, access, test_enable})) begin
      fail(mode, start, "enable, access or test_enable unknown at the input edge");
    end
  end

  // One line a mode; a mode fails on any fault, or with no access or no idle
  // cycle checked.
  task automatic report(inout int passed, inout int failed);
    bit good;
    for (int m = 0; m < MODES; m++) begin
      good = errors[m] == 0 && access_cycles[m] > 0 && idle_cycles[m] > 0;
      $display("%s %s %s: %0d cycles checked, %0d access, %0d idle, %0d enabled without access, %0d faults: %s",
               WRAPPER, PIN, mode_name(m), cycles[m], access_cycles[m], idle_cycles[m],
               enable_only[m], errors[m], good ? "pass" : "FAIL");
      if (access_cycles[m] == 0) begin
        $display("FAIL %s %s %s: checked zero access cycles", WRAPPER, PIN, mode_name(m));
      end
      if (idle_cycles[m] == 0) begin
        $display("FAIL %s %s %s: checked zero idle cycles", WRAPPER, PIN, mode_name(m));
      end
      if (good) passed++;
      else      failed++;
    end
    if (stray_errors != 0) begin
      $display("FAIL %s %s: %0d macro edges outside any checked cycle", WRAPPER, PIN, stray_errors);
      failed++;
    end
  endtask

endmodule

// ----------------------------------------------------------------------------
// Data checks shared by the benches
// ----------------------------------------------------------------------------

module sram_data_count #(
  parameter string WRAPPER = "wrapper"
);

  localparam int MODES      = 3;
  localparam int SHOW_FAILS = 5;

  int reads[MODES];
  int known_reads[MODES];
  int skipped_reads[MODES];
  int errors[MODES];

  task automatic fail(int m, realtime when, string text);
    errors[m]++;
    if (errors[m] <= SHOW_FAILS) begin
      $display("FAIL %s data %s %0.3f ns: %s", WRAPPER, m == 0 ? "functional" : m == 1 ? "capture" : "shift",
               when, text);
    end
  endtask

  task automatic report(inout int passed, inout int failed);
    bit    good;
    string name;
    for (int m = 0; m < MODES; m++) begin
      name = m == 0 ? "functional" : m == 1 ? "capture" : "shift";
      good = errors[m] == 0 && known_reads[m] > 0;
      $display("%s data %s: %0d reads checked, %0d of written words, %0d skipped, %0d faults: %s",
               WRAPPER, name, reads[m], known_reads[m], skipped_reads[m], errors[m],
               good ? "pass" : "FAIL");
      if (known_reads[m] == 0) begin
        $display("FAIL %s data %s: no read of a written word checked", WRAPPER, name);
      end
      if (good) passed++;
      else      failed++;
    end
  endtask

endmodule

// ----------------------------------------------------------------------------
// Single-port wrappers (256x128 and 256x32)
// ----------------------------------------------------------------------------

module sram_sp_bench #(
  parameter int WIDTH = 128
) (
  input logic clk,
  input logic test_enable,
  input int   mode
);

  localparam string WRAPPER = WIDTH == 128 ? "tfe_sram_256x128" : "tfe_sram_256x32";

  logic             enable = 1'b0;
  logic             write = 1'b0;
  logic [7:0]       addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] rdata;
  logic             macro_clk;
  logic             macro_ce;

  if (WIDTH == 128) begin : g_wrapper
    tfe_sram_256x128 u_wrapper (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (enable),
      .write       (write),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (rdata)
    );

    sram_gate_check #(.WRAPPER(WRAPPER), .PIN("clk")) u_check (
      .clk_in      (clk),
      .enable      (enable),
      .access      (u_wrapper.u_macro.ce_in),
      .test_enable (test_enable),
      .macro_clk   (u_wrapper.u_macro.clk),
      .mode        (mode)
    );
  end else begin : g_wrapper
    tfe_sram_256x32 u_wrapper (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (enable),
      .write       (write),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (rdata)
    );

    sram_gate_check #(.WRAPPER(WRAPPER), .PIN("clk")) u_check (
      .clk_in      (clk),
      .enable      (enable),
      .access      (u_wrapper.u_macro.ce_in),
      .test_enable (test_enable),
      .macro_clk   (u_wrapper.u_macro.clk),
      .mode        (mode)
    );
  end

  sram_data_count #(.WRAPPER(WRAPPER)) u_data ();

  // Stimulus and reference, as flops on the wrapper's clock would drive it:
  // the values of a cycle are taken at its edge, the next ones land behind it.
  logic [WIDTH-1:0] model [256];
  logic [7:0]       pool [8];
  int               enable_percent = 50;
  int               cycle;
  bit               pending;
  logic [WIDTH-1:0] expected;
  logic [7:0]       read_addr;
  int               read_mode;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  initial begin
    foreach (pool[i]) begin
      pool[i] = 8'($urandom);
    end
  end

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      if (write) begin
        model[addr] = wdata;
      end else begin
        pending = 1'b1;
        expected = model[addr];
        read_addr = addr;
        read_mode = mode;
      end
    end
    cycle++;
    if (cycle % 64 == 0) begin
      enable_percent = cycle % 192 == 0 ? 10 : cycle % 192 == 64 ? 50 : 90;
    end
    enable <= $urandom_range(99) < enable_percent;
    write <= $urandom_range(1);
    addr <= pool[$urandom_range(7)];
    wdata <= random_word();
  end

  always @(negedge clk) begin
    if (pending && read_mode >= 0 && read_mode < 3) begin
      u_data.reads[read_mode]++;
      if (!$isunknown(expected)) begin
        u_data.known_reads[read_mode]++;
      end
      if (rdata !== expected) begin
        u_data.fail(read_mode, $realtime, $sformatf("read of address 0x%02h gave %h, expected %h",
                                                    read_addr, rdata, expected));
      end
    end
    pending = 1'b0;
  end

  task automatic close_cycles();
    g_wrapper.u_check.close_cycle($realtime);
  endtask

  task automatic report(inout int passed, inout int failed);
    g_wrapper.u_check.report(passed, failed);
    u_data.report(passed, failed);
  endtask

endmodule

// ----------------------------------------------------------------------------
// Two-clock wrapper (128x64)
// ----------------------------------------------------------------------------

module sram_2clk_bench (
  input logic wclk,
  input logic rclk,
  input logic test_enable,
  input int   mode
);

  localparam string WRAPPER = "tfe_sram_2clk_128x64";

  logic        write = 1'b0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic        read = 1'b0;
  logic [6:0]  raddr = '0;
  logic [63:0] rdata;

  tfe_sram_2clk_128x64 u_wrapper (
    .test_enable (test_enable),
    .wclk        (wclk),
    .write       (write),
    .waddr       (waddr),
    .wdata       (wdata),
    .rclk        (rclk),
    .read        (read),
    .raddr       (raddr),
    .rdata       (rdata)
  );

  sram_gate_check #(.WRAPPER(WRAPPER), .PIN("wclk")) u_write_check (
    .clk_in      (wclk),
    .enable      (write),
    .access      (u_wrapper.u_macro.wen_in),
    .test_enable (test_enable),
    .macro_clk   (u_wrapper.u_macro.wclk),
    .mode        (mode)
  );

  sram_gate_check #(.WRAPPER(WRAPPER), .PIN("rclk")) u_read_check (
    .clk_in      (rclk),
    .enable      (read),
    .access      (u_wrapper.u_macro.ren_in),
    .test_enable (test_enable),
    .macro_clk   (u_wrapper.u_macro.rclk),
    .mode        (mode)
  );

  sram_data_count #(.WRAPPER(WRAPPER)) u_data ();

  logic [63:0] model [128];
  realtime     write_time [128];
  logic [6:0]  pool [8];
  int          write_percent = 50;
  int          read_percent = 50;
  int          wcycle;
  int          rcycle;
  bit          pending;
  logic [63:0] expected;
  logic [6:0]  read_addr;
  realtime     read_time;
  int          read_mode;

  initial begin
    foreach (pool[i]) begin
      pool[i] = 7'($urandom);
    end
    foreach (write_time[i]) begin
      write_time[i] = -1.0;
    end
  end

  always @(posedge wclk) begin
    if (write === 1'b1) begin
      model[waddr] = wdata;
      write_time[waddr] = $realtime;
    end
    wcycle++;
    if (wcycle % 64 == 0) begin
      write_percent = wcycle % 192 == 0 ? 10 : wcycle % 192 == 64 ? 50 : 90;
    end
    write <= $urandom_range(99) < write_percent;
    waddr <= pool[$urandom_range(7)];
    wdata <= {$urandom, $urandom};
  end

  always @(posedge rclk) begin
    if (read === 1'b1) begin
      pending = 1'b1;
      expected = model[raddr];
      read_addr = raddr;
      read_time = $realtime;
      read_mode = mode;
    end
    rcycle++;
    if (rcycle % 64 == 0) begin
      read_percent = rcycle % 192 == 0 ? 90 : rcycle % 192 == 64 ? 10 : 50;
    end
    read <= $urandom_range(99) < read_percent;
    raddr <= pool[$urandom_range(7)];
  end

  // A read in the same time step as a write of its word may see either
  // value (both clocks are scan_clk in shift): it is counted as skipped.
  always @(negedge rclk) begin
    if (pending && read_mode >= 0 && read_mode < 3) begin
      u_data.reads[read_mode]++;
      if (write_time[read_addr] == read_time) begin
        u_data.skipped_reads[read_mode]++;
      end else begin
        if (!$isunknown(expected)) begin
          u_data.known_reads[read_mode]++;
        end
        if (rdata !== expected) begin
          u_data.fail(read_mode, $realtime, $sformatf("read of address 0x%02h gave %h, expected %h",
                                                      read_addr, rdata, expected));
        end
      end
    end
    pending = 1'b0;
  end

  task automatic close_cycles();
    u_write_check.close_cycle($realtime);
    u_read_check.close_cycle($realtime);
  endtask

  task automatic report(inout int passed, inout int failed);
    u_write_check.report(passed, failed);
    u_read_check.report(passed, failed);
    u_data.report(passed, failed);
  endtask

endmodule

// ----------------------------------------------------------------------------
// Top: clocks of the three modes
// ----------------------------------------------------------------------------

module tb_sram_clock;

  localparam realtime CORE_PERIOD   = 1.176;   // core, 850 MHz
  localparam realtime FABRIC_PERIOD = 1.000;   // fabric, 1.0 GHz
  localparam realtime SCAN_PERIOD   = 10.0;    // scan_clk, 100 MHz
  localparam int      FUNC_CYCLES   = 2000;
  localparam int      CAPTURE_PAIRS = 300;
  localparam int      SHIFT_CYCLES  = 300;

  logic clk_128 = 1'b0;
  logic clk_32 = 1'b0;
  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic test_enable = 1'b0;
  int   mode = -1;
  int   passed;
  int   failed;

  sram_sp_bench #(.WIDTH(128)) u_bench_256x128 (
    .clk         (clk_128),
    .test_enable (test_enable),
    .mode        (mode)
  );

  sram_sp_bench #(.WIDTH(32)) u_bench_256x32 (
    .clk         (clk_32),
    .test_enable (test_enable),
    .mode        (mode)
  );

  sram_2clk_bench u_bench_2clk (
    .wclk        (wclk),
    .rclk        (rclk),
    .test_enable (test_enable),
    .mode        (mode)
  );

  // Free-running clock, 50% duty, ends low.
  task automatic free_clock(ref logic clk, input realtime period, input realtime offset,
                            input int count);
    #(offset);
    repeat (count) begin
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 2.0);
    end
  endtask

  // At-speed capture: two rising edges one period apart, then an idle gap
  // of 20 to 60 ns with the clock low.
  task automatic pulse_pairs(ref logic clk, input realtime period, input realtime offset,
                             input int count);
    #(offset);
    repeat (count) begin
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 2.0);
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(20.0 + $urandom_range(40000) / 1000.0);
    end
  endtask

  task automatic close_all();
    u_bench_256x128.close_cycles();
    u_bench_256x32.close_cycles();
    u_bench_2clk.close_cycles();
  endtask

  initial begin
    // Functional: free-running clocks at the block's rates; the two-clock
    // wrapper with wclk on the fabric clock and rclk on the core clock (the
    // read FIFO), then the other way round (the canvas buffer), offsets off
    // the common grid so that the two are asynchronous.
    test_enable = 1'b0;
    #5.0;
    mode = 0;
    fork
      free_clock(clk_128, CORE_PERIOD, 0.0, FUNC_CYCLES);
      free_clock(clk_32, CORE_PERIOD, 0.411, FUNC_CYCLES);
      free_clock(wclk, FABRIC_PERIOD, 0.203, FUNC_CYCLES / 2);
      free_clock(rclk, CORE_PERIOD, 0.537, FUNC_CYCLES / 2);
    join
    #7.0;
    fork
      free_clock(wclk, CORE_PERIOD, 0.0, FUNC_CYCLES / 2);
      free_clock(rclk, FABRIC_PERIOD, 0.313, FUNC_CYCLES / 2);
    join

    // Capture: pulse pairs at full rate between long idle gaps.
    #20.0;
    mode = 1;
    fork
      pulse_pairs(clk_128, CORE_PERIOD, 0.0, CAPTURE_PAIRS);
      pulse_pairs(clk_32, CORE_PERIOD, 0.209, CAPTURE_PAIRS);
      pulse_pairs(wclk, FABRIC_PERIOD, 0.101, CAPTURE_PAIRS / 2);
      pulse_pairs(rclk, CORE_PERIOD, 0.733, CAPTURE_PAIRS / 2);
    join
    #20.0;
    fork
      pulse_pairs(wclk, CORE_PERIOD, 0.0, CAPTURE_PAIRS / 2);
      pulse_pairs(rclk, FABRIC_PERIOD, 0.457, CAPTURE_PAIRS / 2);
    join

    // Shift: test_enable high, every clock is scan_clk.
    #20.0;
    test_enable = 1'b1;
    mode = 2;
    #20.0;
    fork
      free_clock(clk_128, SCAN_PERIOD, 0.0, SHIFT_CYCLES);
      free_clock(clk_32, SCAN_PERIOD, 0.0, SHIFT_CYCLES);
      free_clock(wclk, SCAN_PERIOD, 0.0, SHIFT_CYCLES);
      free_clock(rclk, SCAN_PERIOD, 0.0, SHIFT_CYCLES);
    join
    #20.0;
    close_all();

    u_bench_256x128.report(passed, failed);
    u_bench_256x32.report(passed, failed);
    u_bench_2clk.report(passed, failed);
    if (failed == 0) begin
      $display("SRAM CLOCK PASS");
    end else begin
      $display("SRAM CLOCK FAIL");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000.0;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
