// ============================================================================
// tfe_tb.sv  Self-checking top-level testbench of the tile front end
// ============================================================================

`timescale 1ns/1ps

module tfe_tb;
  import tfe_model_pkg::*;

  localparam int PIPES              = 8;
  localparam int CONTEXT_DEPTH      = 2;
  localparam int GATHER_BOUND_TILES = 112;
  localparam int CANVAS_BOUND_TILES = 144;

  // Full rate holds up to 63 bursts of 16 beats, less the fixed part of the round trip
  localparam int SUPPORTED_LATENCY_CYCLES = 750;

  // ==========================================================================
  // Memory layout
  // ==========================================================================

  localparam logic [39:0] LIST_REGION    = 40'h11_0000_0000;
  localparam logic [39:0] TABLE_REGION   = 40'h22_0000_0000;
  localparam logic [39:0] PAYLOAD_REGION = 40'h33_0000_0000;
  localparam logic [39:0] CANVAS_REGION  = 40'h44_0000_0000;

  // ==========================================================================
  // Clocks and reset pins
  // ==========================================================================

  real core_period   = 1.176;
  real fabric_period = 1.0;
  real ring_period   = 10.0;
  real scan_period   = 10.0;

  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic ring_clk   = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;
  logic ring_rst_n = 1'b0;

  string test_name;
  int    seed;

  // A build of the design at another depth passes its depth here
  int    context_depth = CONTEXT_DEPTH;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("context_depth=%d", context_depth));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period));
    $timeformat(-9, 3, " ns", 0);
  end

  initial begin
    #(0.05 + 0.001 * $urandom_range(400));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.05 + 0.001 * $urandom_range(400));
    forever #(fabric_period / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    #(0.05 + 0.001 * $urandom_range(4000));
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(0.05 + 0.001 * $urandom_range(4000));
    forever begin
      #(scan_period / 2.0);
      if (!scan_manual)
        scan_clk = ~scan_clk;
    end
  end

  // In the test modes the sequencer drives scan_clk as the tester would,
  // taking the pin over and handing it back while it is low
  bit   scan_manual = 0;

  // The sequencer sets the mode pins through copies and an event, which a
  // process here follows: Verilator evaluates logic fed only by variables
  // that class code writes as if they were constant
  logic scan_mode_pin = 1'b0;
  logic scan_en_pin   = 1'b0;
  event scan_pins_set;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [31:0]  scan_in   = '0;
  logic [31:0]  scan_out;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_resp  = 1'b0;
  logic [15:0]  ring_in_addr  = '0;
  logic [31:0]  ring_in_data  = '0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_resp;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         ring_out_ready = 1'b0;
  logic         ring_irq;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid  = 1'b0;
  logic         axi_rready;
  logic [127:0] axi_rdata   = '0;
  logic [1:0]   axi_rresp   = '0;
  logic         axi_rlast   = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready  = 1'b0;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid  = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp   = '0;

  logic [7:0]   pipe_tok_valid;
  logic [7:0]   pipe_tok_ready = '0;
  logic [7:0]   pipe_tok_cdf_reset;
  logic [63:0]  pipe_tok_anchor;
  logic [63:0]  pipe_tok_row;
  logic [63:0]  pipe_tok_col;
  logic [7:0]   pipe_pay_valid;
  logic [7:0]   pipe_pay_ready = '0;
  logic [7:0]   pipe_pay_last;
  logic [511:0] pipe_pay_data;
  logic [23:0]  pipe_pay_bytes;
  logic [7:0]   pipe_pix_valid = '0;
  logic [7:0]   pipe_pix_ready;
  logic [7:0]   pipe_pix_last  = '0;
  logic [511:0] pipe_pix_data  = '0;

  tfe dut (.*);

  always @(scan_pins_set) begin
    scan_mode = scan_mode_pin;
    scan_en   = scan_en_pin;
  end

  // ==========================================================================
  // Checking state
  // ==========================================================================

  tfe_model    model = new();
  tfe_viewport viewports[$];
  tfe_viewport viewport_by_anchor[int];
  bit          allowed_reads[logic [35:0]];
  int          stored_size[1024];
  bit          stored_valid[1024];
  int          anchor_next = 0;
  logic [39:0] canvas_next = CANVAS_REGION;
  logic [39:0] list_next   = LIST_REGION;

  int          errors = 0;
  longint      core_cycle = 0;
  longint      fabric_cycle = 0;
  longint      ring_cycle = 0;

  longint      read_beats_total = 0;
  longint      read_requests_total = 0;
  longint      write_beats_total = 0;
  longint      write_bursts_total = 0;
  longint      last_read_beat_cycle = 0;
  bit          trace_on = 0;
  longint      gather_trace[$];
  longint      canvas_trace[$];

  // Test modes. While scan_hold is set the link, AXI and ring models stand
  // still: in its first cycle in hold each domain lowers every valid and ready
  // that the bench drives, and no check or handshake runs. In capture the
  // watched payload links and the write channels are followed through the
  // changes at their ports, one change for each beat taken.
  localparam int      CAPTURE_TRIGGERS = 4;
  localparam realtime TESTER_PERIOD    = 10.0;
  bit           scan_hold     = 0;
  bit           core_frozen   = 0;
  bit           fabric_frozen = 0;
  bit           ring_frozen   = 0;
  bit           capture_watch = 0;
  logic [7:0]   capture_pipes = '0;
  int           capture_beats[PIPES];
  int           capture_writes = 0;
  logic [68:0]  capture_pay_seen[PIPES];
  logic [48:0]  capture_aw_seen = '0;
  logic [129:0] capture_w_seen = '0;

  // Set while an abort may cut a payload short
  bit          abort_window = 0;
  // Set while no read may be issued (no start outstanding)
  bit          reads_forbidden = 0;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL: %s (at %t)", reason, $realtime);
    $error("%s", reason);
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return $urandom_range(99) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // ==========================================================================
  // Traffic knobs (set by each test)
  // ==========================================================================

  int memory_latency  = 24;
  int write_latency   = 6;
  int ar_ready_pct    = 100;
  int r_valid_pct     = 100;
  int aw_ready_pct    = 100;
  int w_ready_pct     = 100;
  int b_valid_pct     = 100;
  int read_error_pct  = 0;
  int write_error_pct = 0;
  int read_error_budget  = -1;
  int write_error_budget = -1;
  int exokay_pct         = 0;
  int tok_ready_pct   = 100;
  int pay_ready_pct   = 100;
  int pix_valid_pct   = 100;
  int ring_in_pct     = 100;
  int ring_out_pct    = 100;
  int passthrough_pct = 0;
  int latency_random  = 0;
  int core_pulse_cycles = 4;

  longint pipe_pause_until[PIPES];
  bit     pixel_pause = 0;
  bit     pixel_force = 0;

  // Canvas stalls. A parked pipe offers no new pixel beat at beat
  // park_phase of a row of park_row_beats pixel beats (0: no parking).
  // While canvas_stall is set the write port holds axi_awready and
  // axi_wready low, from stall_from, the first fabric edge that sees both low.
  int      park_row_beats    = 0;
  int      park_phase        = 0;
  bit      canvas_stall      = 0;
  bit      stall_applied     = 0;
  realtime stall_from        = 0;
  bit      stall_logging     = 0;
  realtime stall_takes[$];
  longint  last_take_cycle   = 0;
  int      write_idle_cycles = 0;
  event    row_end_event;

  // ==========================================================================
  // Decode pipe models
  // ==========================================================================

  class pixel_job;
    tfe_viewport viewport;
    int          number;
    logic [31:0] signature;
    int          beats;
    bit          garbage;
  endclass

  int          pipe_tile[PIPES];
  tfe_viewport pipe_viewport[PIPES];
  int          pipe_position[PIPES];
  logic [31:0] pipe_signature[PIPES];
  bit          pipe_mismatch[PIPES];
  int          pipe_last_number[PIPES];
  tfe_viewport pipe_last_viewport[PIPES];
  longint      pipe_payload_bytes[PIPES];
  int          pipe_outstanding[PIPES];
  int          outstanding_peak = 0;
  pixel_job    pipe_jobs[PIPES][$];
  int          pipe_pixel_beat[PIPES];
  bit          pipe_pix_hold[PIPES];
  longint      pixel_beats_total = 0;
  longint      terminated_payloads = 0;
  event        pixel_beat_event;

  // Previous port values for the stability checks
  logic [7:0]  tok_waiting = '0;
  logic [7:0]  pay_waiting = '0;
  logic [63:0] tok_previous_anchor = '0;
  logic [63:0] tok_previous_row = '0;
  logic [63:0] tok_previous_col = '0;
  logic [7:0]  tok_previous_cdf = '0;
  logic [511:0] pay_previous_data = '0;
  logic [23:0] pay_previous_bytes = '0;
  logic [7:0]  pay_previous_last = '0;

  // Payload latency measurement
  bit          latency_mode = 0;
  bit          latency_released = 0;
  bit          latency_ready[PIPES];
  bit          latency_ready_previous[PIPES];
  longint      latency_start[PIPES];
  longint      latency_resume[PIPES];
  int          latency_worst = 0;
  int          latency_samples = 0;

  int          core_reset_age = 0;
  int          core_release_age = 0;

  function automatic void pipe_reset(int p);
    pipe_tile[p]        = -1;
    pipe_position[p]    = 0;
    pipe_mismatch[p]    = 0;
    pipe_pixel_beat[p]  = 0;
    pipe_pix_hold[p]    = 0;
    pipe_last_number[p] = -1;
    pipe_last_viewport[p] = null;
    pipe_outstanding[p]   = 0;
    pipe_jobs[p].delete();
  endfunction

  initial begin
    foreach (stored_valid[i]) begin
      stored_valid[i] = 0;
      stored_size[i]  = 1;
    end
    for (int p = 0; p < PIPES; p++) begin
      pipe_reset(p);
      pipe_signature[p]     = '0;
      latency_ready[p]      = 0;
      latency_ready_previous[p] = 0;
      pipe_payload_bytes[p] = 0;
      pipe_pause_until[p]   = 0;
      latency_start[p]      = -1;
      latency_resume[p]     = -1;
    end
  end

  function automatic void pipe_token(int p);
    logic [7:0]  anchor;
    logic [7:0]  row;
    logic [7:0]  column;
    logic        cdf_reset;
    tfe_viewport viewport;
    int          number;
    anchor    = pipe_tok_anchor[p*8 +: 8];
    row       = pipe_tok_row[p*8 +: 8];
    column    = pipe_tok_col[p*8 +: 8];
    cdf_reset = pipe_tok_cdf_reset[p];
    if (pipe_tile[p] >= 0)
      fail($sformatf("pipe %0d: token before the last beat of the previous payload", p));
    pipe_outstanding[p]++;
    if (pipe_outstanding[p] > outstanding_peak)
      outstanding_peak = pipe_outstanding[p];
    if (!viewport_by_anchor.exists(int'(anchor))) begin
      fail($sformatf("pipe %0d: token with unknown anchor %0d", p, anchor));
      return;
    end
    viewport = viewport_by_anchor[int'(anchor)];
    number   = viewport.lookup_token(token_key(anchor, row, column, cdf_reset));
    if (number < 0) begin
      fail($sformatf("pipe %0d: token %0d/%0d/%0d/%0d is in no list", p, anchor, row, column, cdf_reset));
      return;
    end
    if (viewport.dispatched.exists(number))
      fail($sformatf("pipe %0d: tile %0d dispatched twice", p, number));
    viewport.dispatched[number] = 1;
    if (pipe_last_viewport[p] == viewport && number <= pipe_last_number[p])
      fail($sformatf("pipe %0d: tile %0d after tile %0d", p, number, pipe_last_number[p]));
    pipe_last_viewport[p] = viewport;
    pipe_last_number[p]   = number;
    pipe_tile[p]          = number;
    pipe_viewport[p]      = viewport;
    pipe_position[p]      = 0;
    pipe_mismatch[p]      = 0;
    pipe_signature[p]     = signature_start(anchor, row, column, cdf_reset);
  endfunction

  function automatic void pipe_payload(int p);
    pipe_payload_beat(p, pipe_pay_data[p*64 +: 64], int'(pipe_pay_bytes[p*3 +: 3]) + 1, pipe_pay_last[p]);
  endfunction

  function automatic void pipe_payload_beat(int p, logic [63:0] data, int count, bit last);
    tfe_tile     tile;
    bit          terminating;
    pixel_job    job;
    if (pipe_tile[p] < 0) begin
      fail($sformatf("pipe %0d: payload beat without a token", p));
      return;
    end
    tile        = pipe_viewport[p].tiles[pipe_tile[p]];
    terminating = abort_window && last && count == 1 && data[7:0] == 8'h00;
    if (terminating) begin
      terminated_payloads++;
    end else begin
      if (!last && count != 8)
        fail($sformatf("pipe %0d: beat of %0d bytes before the last", p, count));
      if (pipe_position[p] + count > tile.size)
        fail($sformatf("pipe %0d: tile %0d payload longer than %0d bytes", p, tile.number, tile.size));
      else if (last && pipe_position[p] + count != tile.size)
        fail($sformatf("pipe %0d: tile %0d payload ends at %0d of %0d bytes", p, tile.number,
                       pipe_position[p] + count, tile.size));
      else if (!last && pipe_position[p] + count == tile.size)
        fail($sformatf("pipe %0d: tile %0d payload complete without last", p, tile.number));
      for (int lane = 0; lane < count && pipe_position[p] + lane < tile.size; lane++) begin
        logic [7:0] expected;
        expected = model.payload_byte(tile, pipe_position[p] + lane);
        if (data[lane*8 +: 8] != expected && !pipe_mismatch[p]) begin
          pipe_mismatch[p] = 1;
          fail($sformatf("pipe %0d: tile %0d byte %0d (address %h) is %h, expected %h", p, tile.number,
                         pipe_position[p] + lane, tile.payload_address + 40'(pipe_position[p] + lane),
                         data[lane*8 +: 8], expected));
        end
        pipe_signature[p] = signature_step(pipe_signature[p], data[lane*8 +: 8]);
      end
      pipe_position[p]      += count;
      pipe_payload_bytes[p] += count;
    end
    if (last) begin
      job           = new();
      job.viewport  = pipe_viewport[p];
      job.number    = pipe_tile[p];
      job.signature = pipe_signature[p];
      job.beats     = pipe_viewport[p].pixel_beats_per_tile();
      job.garbage   = terminating;
      pipe_jobs[p].push_back(job);
      pipe_tile[p]  = -1;
    end
  endfunction

  function automatic bit pipe_parked(int p);
    return park_row_beats > 0 && pipe_pixel_beat[p] % park_row_beats == park_phase;
  endfunction

  // Pixel link: present a beat, commit it when the design is ready
  function automatic void pipe_pixels(int p);
    pixel_job job;
    bit       present;
    present = pipe_pix_hold[p];
    if (!present && pipe_jobs[p].size() > 0 && !pixel_pause && !pipe_parked(p)
        && (chance(pix_valid_pct) || pixel_force))
      present = 1;
    if (!present) begin
      pipe_pix_valid[p] = 1'b0;
      return;
    end
    job = pipe_jobs[p][0];
    pipe_pix_valid[p]          = 1'b1;
    pipe_pix_last[p]           = pipe_pixel_beat[p] == job.beats - 1;
    pipe_pix_data[p*64 +: 64]  = job.viewport.expected_pixels(job.signature, pipe_pixel_beat[p]);
    if (pipe_pix_ready[p]) begin
      pipe_pix_hold[p] = 0;
      pixel_beats_total++;
      ->pixel_beat_event;
      pipe_pixel_beat[p]++;

      // The beat moves at the coming rising edge
      last_take_cycle = core_cycle;
      if (stall_logging)
        stall_takes.push_back($realtime + core_period / 2.0);
      if (pipe_pixel_beat[p] % (job.viewport.tile_width / 8) == 0)
        ->row_end_event;

      if (pipe_pixel_beat[p] == job.beats) begin
        pipe_pixel_beat[p] = 0;
        pipe_outstanding[p]--;
        void'(pipe_jobs[p].pop_front());
      end
    end else begin
      pipe_pix_hold[p] = 1;
    end
  endfunction

  function automatic void pipe_step(int p);
    bit token_ready;
    bit payload_ready;
    token_ready   = chance(tok_ready_pct) || core_release_age <= 3;
    payload_ready = (chance(pay_ready_pct) && core_cycle >= pipe_pause_until[p]) || core_release_age <= 3;

    if (pipe_tok_valid[p] && pipe_outstanding[p] >= context_depth)
      fail($sformatf("pipe %0d: token offered with %0d tiles outstanding", p, pipe_outstanding[p]));

    // Latency measurement holds ready until released
    if (latency_mode) begin
      if (latency_resume[p] >= 0 && core_cycle >= latency_resume[p]) begin
        latency_ready[p]  = 1;
        latency_resume[p] = -1;
      end
      if (latency_start[p] >= 0 && pipe_pay_valid[p]) begin
        int cycles;
        cycles = int'(core_cycle - latency_start[p]);
        latency_samples++;
        if (cycles > latency_worst)
          latency_worst = cycles;
        latency_start[p] = -1;
      end
      if (latency_ready[p] && !latency_ready_previous[p] && fabric_cycle - last_read_beat_cycle > 200) begin
        if (pipe_pay_valid[p])
          latency_samples++;
        else
          latency_start[p] = core_cycle;
      end
      latency_ready_previous[p] = latency_ready[p];
      payload_ready = latency_ready[p];
    end

    pipe_tok_ready[p] = token_ready;
    pipe_pay_ready[p] = payload_ready;
    if (pipe_tok_valid[p] && token_ready) begin
      pipe_token(p);
      if (latency_mode && latency_released)
        latency_resume[p] = core_cycle + $urandom_range(2);
    end
    if (pipe_pay_valid[p] && payload_ready) begin
      if (latency_mode && pipe_pay_last[p]) begin
        latency_ready[p]  = 0;
        latency_resume[p] = -1;
      end else if (latency_mode && chance(5)) begin
        latency_ready[p]  = 0;
        latency_resume[p] = core_cycle + 3 + $urandom_range(8);
      end
      pipe_payload(p);
    end
    pipe_pixels(p);
  endfunction

  // Capture: a watched payload link whose port changed gave its beat
  function automatic void core_hold_step();
    if (!core_frozen) begin
      pipe_tok_ready = '0;
      pipe_pay_ready = '0;
      pipe_pix_valid = '0;
      core_frozen    = 1;
    end
    if (!capture_watch)
      return;
    for (int p = 0; p < PIPES; p++) begin
      logic [68:0] now;
      if (!capture_pipes[p])
        continue;
      now = {pipe_pay_valid[p], pipe_pay_last[p], pipe_pay_bytes[p*3 +: 3], pipe_pay_data[p*64 +: 64]};
      if (now != capture_pay_seen[p]) begin
        if (capture_pay_seen[p][68]) begin
          capture_beats[p]++;
          pipe_payload_beat(p, capture_pay_seen[p][63:0], int'(capture_pay_seen[p][66:64]) + 1,
                            capture_pay_seen[p][67]);
        end
        capture_pay_seen[p] = now;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    core_reset_age   = core_rst_n ? 0 : core_reset_age + 1;
    core_release_age = core_rst_n ? core_release_age + 1 : 0;

    if (scan_hold) begin
      core_hold_step();
    end else begin
    core_frozen = 0;

    // Stability of the token and payload links
    if (core_rst_n && core_reset_age == 0 && core_release_age > 2) begin
      for (int p = 0; p < PIPES; p++) begin
        if (tok_waiting[p] && (!pipe_tok_valid[p] || pipe_tok_anchor[p*8 +: 8] != tok_previous_anchor[p*8 +: 8]
            || pipe_tok_row[p*8 +: 8] != tok_previous_row[p*8 +: 8]
            || pipe_tok_col[p*8 +: 8] != tok_previous_col[p*8 +: 8]
            || pipe_tok_cdf_reset[p] != tok_previous_cdf[p]))
          fail($sformatf("pipe %0d: token changed before it was taken", p));
        if (pay_waiting[p] && (!pipe_pay_valid[p] || pipe_pay_data[p*64 +: 64] != pay_previous_data[p*64 +: 64]
            || pipe_pay_bytes[p*3 +: 3] != pay_previous_bytes[p*3 +: 3]
            || pipe_pay_last[p] != pay_previous_last[p]))
          fail($sformatf("pipe %0d: payload beat changed before it was taken", p));
      end
    end

    // Ports behind a held core stay quiet
    if (core_reset_age > 4 || (core_rst_n && core_release_age <= 2 && core_cycle > 8)) begin
      if (pipe_tok_valid != '0 || pipe_pay_valid != '0)
        fail("token or payload valid while the core is held in reset");
      if (pipe_pix_ready != '0 && core_reset_age > 4)
        fail("pixel ready while the core is held in reset");
    end

    if (!core_rst_n) begin
      for (int p = 0; p < PIPES; p++)
        pipe_reset(p);
      pipe_tok_ready = '0;
      pipe_pay_ready = '0;
      pipe_pix_valid = '0;
      tok_waiting    = '0;
      pay_waiting    = '0;
    end else begin
      for (int p = 0; p < PIPES; p++)
        pipe_step(p);
      tok_waiting         = pipe_tok_valid & ~pipe_tok_ready;
      pay_waiting         = pipe_pay_valid & ~pipe_pay_ready;
      tok_previous_anchor = pipe_tok_anchor;
      tok_previous_row    = pipe_tok_row;
      tok_previous_col    = pipe_tok_col;
      tok_previous_cdf    = pipe_tok_cdf_reset;
      pay_previous_data   = pipe_pay_data;
      pay_previous_bytes  = pipe_pay_bytes;
      pay_previous_last   = pipe_pay_last;
    end
    end

    pixel_force = 0;
    if (trace_on) begin
      gather_trace.push_back(read_beats_total);
      canvas_trace.push_back(write_beats_total);
    end
  end

  // ==========================================================================
  // Round-robin bound of the canvas arbitration
  // ==========================================================================

  // A pixel beat that a pipe offers and the block does not take means that a
  // canvas beat of that pipe waits. With room, round robin grants it within
  // eight grants, and its ready rises in the next cycle. Without room it waits
  // for its pipe's oldest burst, behind at most 17 descriptors of up to eight
  // beats. The freed entry's pointer then crosses back within three core
  // cycles, four writes at the port. One more write for sampling.
  localparam int RR_GRANTS         = 8;
  localparam int RR_BACKLOG        = 17 * 8 + 4;
  localparam int RR_BOUND_WRITES   = RR_GRANTS + RR_BACKLOG + 1;

  bit     rr_waiting[PIPES];
  longint rr_wait_base[PIPES];
  longint rr_wait_worst = 0;

  always @(posedge core_clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (!core_rst_n || !pipe_pix_valid[p] || pipe_pix_ready[p]) begin
        rr_waiting[p] = 0;
      end else if (!rr_waiting[p]) begin
        rr_waiting[p]   = 1;
        rr_wait_base[p] = write_beats_total;
      end else begin
        if (write_beats_total - rr_wait_base[p] > rr_wait_worst)
          rr_wait_worst = write_beats_total - rr_wait_base[p];
        if (write_beats_total - rr_wait_base[p] > RR_BOUND_WRITES) begin
          fail($sformatf("pipe %0d: pixel beat not taken while %0d canvas beats were written (round robin allows %0d)",
                         p, write_beats_total - rr_wait_base[p], RR_BOUND_WRITES));
          rr_wait_base[p] = write_beats_total;
        end
      end
    end
  end

  // ==========================================================================
  // AXI memory model
  // ==========================================================================

  class read_burst;
    logic [35:0] beat_address;
    int          beats;
    int          issued;
    longint      ready_cycle;
  endclass

  class write_beat;
    logic [127:0] data;
    bit           last;
  endclass

  // An AW taken, with the tile of each W beat paired to it so far
  class write_burst;
    logic [39:0] address;
    int          beats;
    int          taken;
    tfe_viewport tile_viewport;
    int          tile;
    int          row;
    tfe_viewport viewports[$];
    int          numbers[$];
  endclass

  // One B for each burst, covering the tiles of its beats
  class write_response;
    tfe_viewport viewports[$];
    int          numbers[$];
    longint      ready_cycle;
    logic [1:0]  resp;
  endclass

  // W beats may come before their AW, at most two bursts ahead, since the
  // write master's AW register holds two descriptors
  localparam int W_AHEAD_BEATS = 2 * 8;

  read_burst     read_queue[$];
  write_burst    burst_queue[$];
  write_beat     data_queue[$];
  write_response response_queue[$];
  bit            r_holding = 0;
  bit            b_holding = 0;
  longint        read_errors_sent = 0;
  longint        write_errors_sent = 0;
  longint        errors_at_clear = 0;
  event          read_beat_event;
  int            fabric_reset_age = 0;
  int            fabric_release_age = 0;

  logic          ar_waiting = '0;
  logic          ar_offered = '0;
  logic          aw_offered = '0;
  logic          aw_waiting = '0;
  logic          w_waiting = '0;
  logic [39:0]   ar_previous_addr = '0;
  logic [7:0]    ar_previous_len = '0;
  logic [39:0]   aw_previous_addr = '0;
  logic [7:0]    aw_previous_len = '0;
  logic [127:0]  w_previous_data = '0;
  logic          w_previous_last = '0;

  // SLVERR or DECERR at the error rate, else EXOKAY or OKAY. A negative
  // budget sends errors at their rate without limit.
  function automatic logic [1:0] response_code(int error_pct, ref int budget);
    if (budget != 0 && chance(error_pct)) begin
      if (budget > 0)
        budget--;
      return chance(50) ? 2'b10 : 2'b11;
    end
    return chance(exokay_pct) ? 2'b01 : 2'b00;
  endfunction

  function automatic void accept_read(logic [39:0] address, logic [7:0] length);
    read_burst burst;
    if (address[3:0] != 4'h0)
      fail($sformatf("read address %h is not 16-byte aligned", address));
    if (length > 8'd15)
      fail($sformatf("read burst of %0d beats", int'(length) + 1));
    if (int'(address[11:4]) + int'(length) > 255)
      fail($sformatf("read burst at %h of %0d beats crosses 4 KiB", address, int'(length) + 1));
    if (reads_forbidden)
      fail($sformatf("read at %h with no start outstanding", address));
    for (int i = 0; i <= int'(length); i++)
      if (!allowed_reads.exists(address[39:4] + 36'(i))) begin
        fail($sformatf("read of beat %h, outside every list, table and payload in view", address + 40'(16 * i)));
        break;
      end
    foreach (viewports[v])
      if (!viewports[v].closed && address >= viewports[v].list_address
          && address < viewports[v].list_address + 40'(16 * (1 + (viewports[v].tile_count + 1) / 2))) begin
        if (!viewports[v].header_seen && (address != viewports[v].list_address || length != 8'h00))
          fail($sformatf("first list read at %h of %0d beats, not the header alone", address, int'(length) + 1));
        viewports[v].header_seen = 1;
        viewports[v].list_reads++;
      end
    read_requests_total += longint'(length) + 1;
    burst = new();
    burst.beat_address = address[39:4];
    burst.beats        = int'(length) + 1;
    burst.issued       = 0;
    burst.ready_cycle  = fabric_cycle + memory_latency + (latency_random > 0 ? $urandom_range(latency_random) : 0);
    read_queue.push_back(burst);
  endfunction

  // One canvas beat at the port, against the model
  function automatic bit canvas_write(logic [39:0] address, logic [127:0] data, output tfe_viewport viewport,
                                      output int number, output int index);
    viewport = null;
    number   = -1;
    index    = -1;
    for (int v = viewports.size() - 1; v >= 0; v--)
      if (viewports[v].in_canvas(address)) begin
        viewport = viewports[v];
        break;
      end
    write_beats_total++;
    if (viewport == null) begin
      fail($sformatf("canvas write at %h outside every canvas", address));
    end else if (viewport.closed) begin
      fail($sformatf("canvas write at %h after viewport %0d was closed", address, viewport.identifier));
    end else if (!viewport.locate(address, number, index)) begin
      fail($sformatf("canvas write at %h outside every tile of viewport %0d", address, viewport.identifier));
    end else begin
      if (viewport.canvas_writes.exists(address[39:4]))
        fail($sformatf("canvas beat %h written twice", address));
      viewport.canvas_writes[address[39:4]] = 1;
      viewport.beats_written++;
      if (viewport.last_pixel_index.exists(number) && index <= viewport.last_pixel_index[number])
        fail($sformatf("canvas beat %h of tile %0d out of order", address, number));
      viewport.last_pixel_index[number] = index;
      if (data != viewport.expected_beat(number, index))
        fail($sformatf("canvas beat %h (tile %0d, byte %0d) is %h, expected %h", address, number, index,
                       data, viewport.expected_beat(number, index)));
      return 1;
    end
    return 0;
  endfunction

  function automatic void accept_write_address(logic [39:0] address, logic [7:0] length);
    write_burst burst;
    if (address[3:0] != 4'h0)
      fail($sformatf("write address %h is not 16-byte aligned", address));
    if (length > 8'd7)
      fail($sformatf("write burst at %h of %0d beats, more than 8", address, int'(length) + 1));
    else if (int'(address[6:4]) + int'(length) > 7)
      fail($sformatf("write burst at %h of %0d beats crosses a 128-byte window", address, int'(length) + 1));
    write_bursts_total++;
    burst = new();
    burst.address = address;
    burst.beats   = int'(length) + 1;
    burst.taken   = 0;
    burst.row     = -1;
    burst_queue.push_back(burst);
  endfunction

  function automatic void accept_write_data(logic [127:0] data, bit last);
    write_beat beat;
    beat = new();
    beat.data = data;
    beat.last = last;
    data_queue.push_back(beat);
  endfunction

  // W beats go to the AWs in AW order, each burst's beats at its address plus 16 a beat
  function automatic void pair_write_beats();
    while (burst_queue.size() > 0 && data_queue.size() > 0) begin
      write_burst    burst;
      write_beat     beat;
      write_response response;
      tfe_viewport   viewport;
      logic [39:0]   address;
      int            number;
      int            index;
      burst   = burst_queue[0];
      beat    = data_queue.pop_front();
      address = burst.address + 40'(16 * burst.taken);
      if (beat.last && burst.taken != burst.beats - 1)
        fail($sformatf("axi_wlast on beat %0d of the %0d-beat burst at %h", burst.taken + 1, burst.beats,
                       burst.address));
      else if (!beat.last && burst.taken == burst.beats - 1)
        fail($sformatf("axi_wlast low on the last beat of the %0d-beat burst at %h", burst.beats, burst.address));
      if (canvas_write(address, beat.data, viewport, number, index)) begin
        if (burst.row < 0) begin
          burst.tile_viewport = viewport;
          burst.tile          = number;
          burst.row           = index / viewport.tile_width;
        end else if (viewport != burst.tile_viewport || number != burst.tile) begin
          fail($sformatf("write burst at %h holds beats of tiles %0d and %0d", burst.address, burst.tile, number));
        end else if (index / viewport.tile_width != burst.row) begin
          fail($sformatf("write burst at %h runs past the end of a row of tile %0d", burst.address, number));
        end
      end
      burst.viewports.push_back(viewport);
      burst.numbers.push_back(number);
      burst.taken++;
      if (burst.taken == burst.beats) begin
        response = new();
        response.viewports   = burst.viewports;
        response.numbers     = burst.numbers;
        response.ready_cycle = fabric_cycle + write_latency;
        response.resp        = response_code(write_error_pct, write_error_budget);
        if (response.resp[1])
          write_errors_sent++;
        response_queue.push_back(response);
        void'(burst_queue.pop_front());
      end
    end
    if (data_queue.size() > W_AHEAD_BEATS) begin
      fail($sformatf("%0d W beats taken ahead of their AW", data_queue.size()));
      data_queue.delete();
    end
  endfunction

  // A tile is acknowledged once every one of its beats has had its burst's B
  function automatic void acknowledge_write(write_response response);
    foreach (response.numbers[i]) begin
      tfe_viewport viewport;
      int          number;
      viewport = response.viewports[i];
      number   = response.numbers[i];
      if (viewport == null || number < 0)
        continue;
      if (!viewport.beats_acknowledged.exists(number))
        viewport.beats_acknowledged[number] = 0;
      viewport.beats_acknowledged[number]++;
      if (viewport.beats_acknowledged[number] == viewport.beats_per_tile()) begin
        viewport.tiles_acknowledged++;
        if (viewport.complete())
          viewport.complete_time = $realtime;
      end
    end
  endfunction

  function automatic bit other_viewport_open(tfe_viewport viewport);
    foreach (viewports[v])
      if (viewports[v] != viewport && !viewports[v].closed && !viewports[v].aborted)
        return 1;
    return 0;
  endfunction

  // No AW may wait for W beats and no W beat for an AW once the port has settled
  function automatic void check_write_port_settled(string when);
    if (burst_queue.size() > 0)
      fail($sformatf("%0d AW bursts without all their W beats %s (first at %h, %0d of %0d beats)",
                     burst_queue.size(), when, burst_queue[0].address, burst_queue[0].taken, burst_queue[0].beats));
    if (data_queue.size() > 0)
      fail($sformatf("%0d W beats without an AW %s", data_queue.size(), when));
    burst_queue.delete();
    data_queue.delete();
  endfunction

  // Capture: AW and W, each taken when its port changed, are paired in order
  function automatic void fabric_hold_step();
    logic [48:0]  aw_now;
    logic [129:0] w_now;
    if (!fabric_frozen) begin
      axi_arready   = 1'b0;
      axi_rvalid    = 1'b0;
      axi_awready   = 1'b0;
      axi_wready    = 1'b0;
      axi_bvalid    = 1'b0;
      fabric_frozen = 1;
    end
    if (!capture_watch)
      return;
    aw_now = {axi_awvalid, axi_awlen, axi_awaddr};
    w_now  = {axi_wvalid, axi_wlast, axi_wdata};
    if (aw_now != capture_aw_seen) begin
      if (capture_aw_seen[48])
        accept_write_address(capture_aw_seen[39:0], capture_aw_seen[47:40]);
      capture_aw_seen = aw_now;
    end
    if (w_now != capture_w_seen) begin
      if (capture_w_seen[129]) begin
        accept_write_data(capture_w_seen[127:0], capture_w_seen[128]);
        capture_writes++;
      end
      capture_w_seen = w_now;
    end
    pair_write_beats();
  endfunction

  always @(negedge fab_clk) begin
    fabric_cycle++;
    fabric_reset_age   = fab_rst_n ? 0 : fabric_reset_age + 1;
    fabric_release_age = fab_rst_n ? fabric_release_age + 1 : 0;

    if (scan_hold) begin
      fabric_hold_step();
    end else begin
    fabric_frozen = 0;

    // Ports behind a held fabric stay quiet
    if (fabric_reset_age > 4 || (fab_rst_n && fabric_release_age <= 2 && fabric_cycle > 8))
      if (axi_arvalid || axi_awvalid || axi_wvalid || (fabric_reset_age > 4 && (axi_rready || axi_bready)))
        fail("AXI valid or ready while the fabric is held in reset");

    // While the core is held the fabric offers no new AR or AW and drains R and B
    if (fab_rst_n && fabric_release_age > 2 && core_reset_age > 8) begin
      if (axi_arvalid && !ar_offered)
        fail("new AR offered while the core is held");
      if (axi_awvalid && !aw_offered)
        fail("new AW offered while the core is held");
      if ((r_holding && !axi_rready) || (b_holding && !axi_bready))
        fail("R or B not taken while the core is held");
    end
    ar_offered = axi_arvalid;
    aw_offered = axi_awvalid;

    // Stability of AR, AW and W
    if (fab_rst_n && fabric_release_age > 2) begin
      if (ar_waiting && (!axi_arvalid || axi_araddr != ar_previous_addr || axi_arlen != ar_previous_len))
        fail("AR changed before it was taken");
      if (aw_waiting && (!axi_awvalid || axi_awaddr != aw_previous_addr || axi_awlen != aw_previous_len))
        fail("AW changed before it was taken");
      if (w_waiting && (!axi_wvalid || axi_wdata != w_previous_data || axi_wlast != w_previous_last))
        fail("W changed before it was taken");
    end

    if (!fab_rst_n) begin
      // AXI interface reset of the memory side as well
      read_queue.delete();
      burst_queue.delete();
      data_queue.delete();
      response_queue.delete();
      r_holding   = 0;
      b_holding   = 0;
      axi_arready = 1'b0;
      axi_rvalid  = 1'b0;
      axi_awready = 1'b0;
      axi_wready  = 1'b0;
      axi_bvalid  = 1'b0;
      ar_waiting  = 0;
      aw_waiting  = 0;
      w_waiting   = 0;
    end else begin
      bit first_cycles;
      first_cycles = fabric_release_age <= 3;

      // Read address
      axi_arready = chance(ar_ready_pct) || first_cycles;
      if (axi_arvalid && axi_arready)
        accept_read(axi_araddr, axi_arlen);
      ar_waiting       = axi_arvalid && !axi_arready;
      ar_previous_addr = axi_araddr;
      ar_previous_len  = axi_arlen;

      // Read data
      if (!r_holding && read_queue.size() > 0 && read_queue[0].ready_cycle <= fabric_cycle && chance(r_valid_pct)) begin
        read_burst burst;
        burst      = read_queue[0];
        axi_rdata  = model.memory.read_beat(burst.beat_address + 36'(burst.issued));
        axi_rlast  = burst.issued == burst.beats - 1;
        axi_rresp  = response_code(read_error_pct, read_error_budget);
        if (axi_rresp[1])
          read_errors_sent++;
        r_holding  = 1;
      end
      axi_rvalid = r_holding;
      if (r_holding && axi_rready) begin
        r_holding = 0;
        read_queue[0].issued++;
        if (read_queue[0].issued == read_queue[0].beats)
          void'(read_queue.pop_front());
        read_beats_total++;
        last_read_beat_cycle = fabric_cycle;
        ->read_beat_event;
      end

      // Write address and data, paired in AW order
      axi_awready = (chance(aw_ready_pct) || first_cycles) && !canvas_stall;
      axi_wready  = (chance(w_ready_pct) || first_cycles) && !canvas_stall;
      if (canvas_stall && !stall_applied) begin
        stall_applied = 1;
        stall_from    = $realtime + fabric_period / 2.0;
      end
      stall_applied = stall_applied && canvas_stall;
      if (axi_awvalid && axi_awready)
        accept_write_address(axi_awaddr, axi_awlen);
      if (axi_wvalid && axi_wready)
        accept_write_data(axi_wdata, axi_wlast);
      aw_waiting       = axi_awvalid && !axi_awready;
      w_waiting        = axi_wvalid && !axi_wready;
      aw_previous_addr = axi_awaddr;
      aw_previous_len  = axi_awlen;
      w_previous_data  = axi_wdata;
      w_previous_last  = axi_wlast;
      pair_write_beats();
      write_idle_cycles = axi_awvalid || axi_wvalid || burst_queue.size() > 0 || data_queue.size() > 0 ? 0
                          : write_idle_cycles + 1;

      // Write response
      if (!b_holding && response_queue.size() > 0 && response_queue[0].ready_cycle <= fabric_cycle
          && chance(b_valid_pct)) begin
        axi_bresp = response_queue[0].resp;
        b_holding = 1;
      end
      axi_bvalid = b_holding;
      if (b_holding && axi_bready) begin
        b_holding = 0;
        acknowledge_write(response_queue.pop_front());
      end
    end
    end
  end

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  class ring_packet;
    bit          write;
    bit          resp;
    logic [15:0] address;
    logic [31:0] data;
    bit          data_known;
    int          tag;
  endclass

  ring_packet  ring_send_queue[$];
  ring_packet  ring_expected[$];
  ring_packet  ring_doubtful[$];
  bit          ring_in_holding = 0;
  ring_packet  ring_in_packet;
  bit          ring_resetting = 0;
  int          ring_reset_age = 0;
  int          ring_release_age = 0;
  int          ring_tag_next = 0;
  logic [31:0] ring_result[int];
  bit          ring_done[int];
  bit          ring_lost[int];
  int          ring_accepted_tag = 0;
  event        ring_accept_event;
  longint      passthrough_sent = 0;
  longint      passthrough_seen = 0;
  logic        ring_out_waiting = '0;
  logic [49:0] ring_out_previous = '0;

  function automatic ring_packet ring_response(ring_packet request);
    ring_packet response;
    logic [7:0] offset;
    response = new();
    response.write      = request.write;
    response.resp       = request.resp;
    response.address    = request.address;
    response.data       = request.data;
    response.data_known = 1;
    response.tag        = request.tag;
    offset              = request.address[7:0];
    if (request.resp || request.address[15:8] != RING_NODE)
      return response;
    response.resp = 1;
    if (request.write) begin
      if (register_mask(offset) != '0)
        model.register_write(offset, request.data);
    end else if (register_static(offset)) begin
      response.data = model.register_read(offset);
    end else begin
      response.data_known = 0;
    end
    return response;
  endfunction

  function automatic bit ring_matches(ring_packet expected);
    return ring_out_write == expected.write && ring_out_resp == expected.resp
           && ring_out_addr == expected.address;
  endfunction

  function automatic void ring_deliver(ring_packet expected);
    if (expected.data_known && ring_out_data != expected.data)
      fail($sformatf("ring packet at %h carries %h, expected %h", expected.address, ring_out_data, expected.data));
    if (expected.tag >= 0) begin
      ring_result[expected.tag] = ring_out_data;
      ring_done[expected.tag]   = 1;
    end else begin
      passthrough_seen++;
    end
  endfunction

  function automatic void ring_output();
    while (ring_doubtful.size() > 0) begin
      ring_packet candidate;
      candidate = ring_doubtful.pop_front();
      if (ring_matches(candidate)) begin
        ring_deliver(candidate);
        return;
      end
      if (candidate.tag >= 0)
        ring_lost[candidate.tag] = 1;
    end
    if (ring_expected.size() == 0) begin
      fail($sformatf("unexpected ring packet write=%0d resp=%0d at %h", ring_out_write, ring_out_resp, ring_out_addr));
      return;
    end
    if (!ring_matches(ring_expected[0])) begin
      fail($sformatf("ring packet write=%0d resp=%0d at %h, expected write=%0d resp=%0d at %h",
                     ring_out_write, ring_out_resp, ring_out_addr, ring_expected[0].write,
                     ring_expected[0].resp, ring_expected[0].address));
      void'(ring_expected.pop_front());
      return;
    end
    ring_deliver(ring_expected.pop_front());
  endfunction

  function automatic void ring_passthrough();
    ring_packet packet;
    packet = new();
    packet.write   = $urandom_range(1);
    packet.resp    = $urandom_range(1);
    packet.address = 16'($urandom);
    packet.data    = $urandom;
    packet.tag     = -1;
    if (packet.address[15:8] == RING_NODE && !packet.resp)
      packet.address[15:8] = ~RING_NODE;
    ring_send_queue.push_back(packet);
    passthrough_sent++;
  endfunction

  always @(negedge ring_clk) begin
    ring_cycle++;
    ring_reset_age   = ring_rst_n ? 0 : ring_reset_age + 1;
    ring_release_age = ring_rst_n ? ring_release_age + 1 : 0;

    if (scan_hold) begin
      if (!ring_frozen) begin
        ring_in_valid  = 1'b0;
        ring_out_ready = 1'b0;
        ring_frozen    = 1;
      end
    end else begin
    ring_frozen = 0;

    // Packets inside the node at a reset may be lost
    if (!ring_rst_n && !ring_resetting) begin
      ring_resetting = 1;
      while (ring_expected.size() > 0)
        ring_doubtful.push_back(ring_expected.pop_front());
    end
    if (ring_reset_age > 4 && (ring_in_ready || ring_out_valid || ring_irq))
      fail("ring ready, valid or irq while the node is held in reset");
    if (ring_rst_n && ring_release_age == 12 && ring_resetting && ring_cycle > 40)
      fail("ring node still held 12 ring cycles after its reset pin rose");
    if (ring_rst_n && ring_release_age <= 2 && ring_in_ready && ring_cycle > 8)
      fail("ring_in_ready high before the node left its reset");
    if (ring_resetting && ring_rst_n && ring_release_age > 2 && ring_in_ready) begin
      ring_resetting = 0;
      model.reset_registers();
      while (ring_doubtful.size() > 0) begin
        ring_packet lost;
        lost = ring_doubtful.pop_front();
        if (lost.tag >= 0)
          ring_lost[lost.tag] = 1;
      end
    end

    // Stability of the ring output
    if (ring_rst_n && !ring_resetting && ring_out_waiting
        && (!ring_out_valid || {ring_out_write, ring_out_resp, ring_out_addr, ring_out_data} != ring_out_previous))
      fail("ring output changed before it was taken");

    if (passthrough_pct > 0 && ring_send_queue.size() < 6 && chance(passthrough_pct))
      ring_passthrough();

    // Input side
    if (!ring_in_holding && ring_send_queue.size() > 0 && (chance(ring_in_pct) || ring_release_age <= 1)) begin
      ring_in_packet  = ring_send_queue.pop_front();
      ring_in_holding = 1;
    end
    ring_in_valid = ring_in_holding;
    if (ring_in_holding) begin
      ring_in_write = ring_in_packet.write;
      ring_in_resp  = ring_in_packet.resp;
      ring_in_addr  = ring_in_packet.address;
      ring_in_data  = ring_in_packet.data;
      if (ring_in_ready) begin
        ring_packet expected;
        ring_in_holding   = 0;
        expected          = ring_response(ring_in_packet);
        ring_accepted_tag = ring_in_packet.tag;
        ->ring_accept_event;
        if (ring_resetting)
          ring_doubtful.push_back(expected);
        else
          ring_expected.push_back(expected);
      end
    end

    // Output side
    ring_out_ready = chance(ring_out_pct) || !ring_rst_n;
    if (ring_out_valid && ring_out_ready && ring_rst_n)
      ring_output();
    ring_out_waiting  = ring_out_valid && !ring_out_ready;
    ring_out_previous = {ring_out_write, ring_out_resp, ring_out_addr, ring_out_data};
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic int ring_post(bit write, logic [7:0] offset, logic [31:0] data);
    ring_packet packet;
    packet = new();
    packet.write   = write;
    packet.resp    = 0;
    packet.address = {RING_NODE, offset};
    packet.data    = write ? data : $urandom;
    packet.tag     = ring_tag_next++;
    ring_send_queue.push_back(packet);
    return packet.tag;
  endfunction

  class sequencer;

    task automatic ring_wait(int tag, output logic [31:0] data, output bit ok);
      int waited;
      waited = 0;
      while (!ring_done.exists(tag) && !ring_lost.exists(tag)) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("no ring response to request %0d", tag));
          break;
        end
      end
      ok   = ring_done.exists(tag);
      data = ok ? ring_result[tag] : '0;
    endtask

    task automatic ring_write(logic [7:0] offset, logic [31:0] data);
      logic [31:0] echo;
      bit          ok;
      ring_wait(ring_post(1, offset, data), echo, ok);
      if (!ok)
        fail($sformatf("ring write to %h lost", offset));
    endtask

    task automatic ring_read(logic [7:0] offset, output logic [31:0] data);
      bit ok;
      ring_wait(ring_post(0, offset, 0), data, ok);
      if (!ok)
        fail($sformatf("ring read of %h lost", offset));
    endtask

    task automatic wait_ring_idle();
      int waited;
      waited = 0;
      while ((ring_send_queue.size() > 0 || ring_in_holding || ring_expected.size() > 0) && waited < 4000) begin
        @(negedge ring_clk);
        waited++;
      end
      if (waited >= 4000)
        fail("ring traffic did not drain");
    endtask

    // ==========================================================================
    // Table loads
    // ==========================================================================

    // Writes in a random order, waiting for the last response
    task automatic write_registers(logic [7:0] offsets[$], logic [31:0] values[$]);
      int          order[$];
      int          tag;
      logic [31:0] echo;
      bit          ok;
      foreach (offsets[i])
        order.push_back(i);
      order.shuffle();
      foreach (order[i])
        tag = ring_post(1, offsets[order[i]], values[order[i]]);
      ring_wait(tag, echo, ok);
      if (!ok)
        fail("register write lost");
    endtask

    task automatic write_table_registers(logic [39:0] table_address, int first, int count, logic [31:0] offset);
      write_registers('{REG_TABLE_ADDR_LO, REG_TABLE_ADDR_HI, REG_TABLE_FIRST, REG_TABLE_COUNT, REG_TABLE_OFFSET},
                      '{table_address[31:0], {24'h0, table_address[39:32]}, 32'(first), 32'(count), offset});
    endtask

    function automatic logic [39:0] place_sizes(int sizes[$]);
      logic [39:0] table_address;
      int          words[$];
      table_address = TABLE_REGION + {16'h0, 8'($urandom), 12'h0} + {28'h0, 8'($urandom_range(255)), 4'h0};
      foreach (sizes[i])
        words.push_back(sizes[i] | (chance(50) ? int'({$urandom_range(32767), 17'h0}) : 0));
      model.place_table(table_address, words);
      for (int i = 0; i < (sizes.size() + 3) / 4; i++)
        allowed_reads[table_address[39:4] + 36'(i)] = 1;
      return table_address;
    endfunction

    // Post a table start and check the status right behind it
    task automatic start_table(output bit accepted, input bit allow_refusal);
      int          status_tag;
      logic [31:0] status;
      logic [31:0] echo;
      bit          ok;
      void'(ring_post(1, REG_STATUS, STATUS_STICKY));
      errors_at_clear = read_errors_sent + write_errors_sent;
      void'(ring_post(1, REG_CONTROL, 32'h2));
      status_tag = ring_post(0, REG_STATUS, 0);
      reads_forbidden = 0;
      ring_wait(status_tag, status, ok);
      accepted = 0;
      if (!ok) begin
        fail("status read after a table start lost");
      end else if (status[STATUS_START_REFUSED]) begin
        if (!allow_refusal)
          fail($sformatf("table start refused (status %h)", status));
        ring_write(REG_STATUS, 32'h80);
      end else begin
        if (!status[STATUS_TABLE_BUSY] || status[STATUS_TABLE_DONE])
          fail($sformatf("status %h right after a table start", status));
        reads_forbidden = 0;
        model.load_table();
        accepted = 1;
      end
    endtask

    task automatic wait_table();
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        repeat (8) @(negedge ring_clk);
        ring_read(REG_STATUS, status);
        polls++;
      end while (!(status[STATUS_TABLE_DONE] && !status[STATUS_TABLE_BUSY]) && polls < 2000);
      if (polls >= 2000)
        fail("table load did not finish");
    endtask

    task automatic load_table(int first, int sizes[$], logic [31:0] offset);
      logic [39:0] table_address;
      bit          accepted;
      table_address = place_sizes(sizes);
      write_table_registers(table_address, first, sizes.size(), offset);
      start_table(accepted, 0);
      if (accepted)
        wait_table();
      foreach (sizes[i])
        if (first + i < 1024) begin
          stored_size[first + i]  = sizes[i];
          stored_valid[first + i] = 1;
        end
    endtask

    task automatic load_random_table(int first, int count, int size_low, int size_high);
      int sizes[$];
      for (int i = 0; i < count; i++)
        sizes.push_back(random_range(size_low, size_high));
      load_table(first, sizes, $urandom);
    endtask

    // ==========================================================================
    // Viewports
    // ==========================================================================

    // Build a list in memory and write the viewport registers
    // A canvas offset places the canvas that far past a 4 KiB boundary
    task automatic prepare_viewport(int count, int tile_width, int tile_height, int columns,
                                    int size_override = 0, bit in_order = 0, int low_tiles = -1,
                                    int canvas_offset = -1, int pitch_override = 0);
      tfe_tile     tiles[$];
      int          indices[$];
      logic [39:0] list_address;
      logic [39:0] payload_base;
      logic [39:0] canvas_base;
      int          pitch;
      int          rows;
      int          anchor;
      for (int i = 0; i < 1024; i++)
        if (stored_valid[i])
          indices.push_back(i);
      if (indices.size() == 0)
        fail("no stored tile to reference");
      anchor = anchor_next;
      anchor_next = (anchor_next + 1) % 256;
      for (int n = 0; n < count; n++) begin
        tfe_tile tile;
        tile           = new();
        if (low_tiles >= 0) begin
          indices.delete();
          for (int i = 0; i < 1024; i++)
            if (stored_valid[i] && (n < low_tiles) == (i < 512))
              indices.push_back(i);
        end
        tile.index     = 10'(in_order ? indices[n % indices.size()] : indices[$urandom_range(indices.size() - 1)]);
        tile.anchor    = 8'(anchor);
        tile.row       = {6'($urandom), 2'(n >> 8)};
        tile.column    = 8'(n);
        tile.cdf_reset = $urandom_range(1);
        tile.size      = size_override > 0 ? random_range(1, size_override) : stored_size[tile.index];
        tiles.push_back(tile);
      end

      // List, sometimes close to a 4 KiB boundary
      list_address = list_next;
      if (chance(50))
        list_address = {list_address[39:12] + 28'h1, 12'h0} - 40'(16 * random_range(1, 6));
      list_next = {list_address[39:12] + 28'h2, 12'h0} + {28'h0, 8'($urandom), 4'h0};
      model.place_list(list_address, tiles);

      payload_base = PAYLOAD_REGION + {12'h0, 28'($urandom)};
      pitch        = columns * tile_width + 16 * random_range(0, 3);
      rows         = (count + columns - 1) / columns;
      canvas_base  = canvas_next + {28'h0, 8'($urandom), 4'h0};
      if (canvas_offset >= 0)
        canvas_base = canvas_next + 40'(canvas_offset);
      if (pitch_override > 0)
        pitch = pitch_override;
      canvas_next  = {canvas_base[39:12] + 28'(longint'(rows) * tile_height * pitch / 4096 + 2), 12'h0};

      write_registers('{REG_LIST_ADDR_LO, REG_LIST_ADDR_HI, REG_PAYLOAD_LO, REG_PAYLOAD_HI, REG_CANVAS_LO,
                        REG_CANVAS_HI, REG_CANVAS_PITCH, REG_TILE_SIZE, REG_CANVAS_COLUMNS},
                      '{list_address[31:0], {24'h0, list_address[39:32]}, payload_base[31:0],
                        {24'h0, payload_base[39:32]}, canvas_base[31:0], {24'h0, canvas_base[39:32]}, 32'(pitch),
                        {4'h0, 12'(tile_height), 16'(tile_width)}, 32'(columns)});
    endtask

    // Capture the viewport as the design will, before its start is sent
    function automatic tfe_viewport capture_viewport();
      tfe_viewport viewport;
      viewport = model.start_viewport();
      for (int n = 0; n < 1 + (viewport.tile_count + 1) / 2; n++)
        allowed_reads[viewport.list_address[39:4] + 36'(n)] = 1;
      foreach (viewport.tiles[n]) begin
        tfe_tile tile;
        tile = viewport.tiles[n];
        for (int i = 0; i < tile.beats(); i++)
          allowed_reads[tile.payload_address[39:4] + 36'(i)] = 1;
      end
      if (viewport.tile_count > 0)
        viewport_by_anchor[int'(viewport.tiles[0].anchor)] = viewport;
      viewports.push_back(viewport);
      return viewport;
    endfunction

    // Start, then read the status and counts right behind the start
    task automatic start_viewport(output tfe_viewport viewport, output bit accepted, input bit allow_refusal);
      int          status_tag;
      int          done_tag;
      int          count_tag;
      logic [31:0] status;
      logic [31:0] done;
      logic [31:0] count;
      bit          ok;
      bit          counts_ok;
      viewport = capture_viewport();
      void'(ring_post(1, REG_STATUS, STATUS_STICKY));
      errors_at_clear = read_errors_sent + write_errors_sent;
      void'(ring_post(1, REG_CONTROL, 32'h1));
      status_tag = ring_post(0, REG_STATUS, 0);
      done_tag   = ring_post(0, REG_DONE_COUNT, 0);
      count_tag  = ring_post(0, REG_TILE_COUNT, 0);
      reads_forbidden = 0;
      viewport.read_beats_base = read_requests_total;
      ring_wait(done_tag, done, counts_ok);
      ring_wait(count_tag, count, counts_ok);
      ring_wait(status_tag, status, ok);
      accepted = 0;
      if (!ok || !counts_ok) begin
        fail("status read after a viewport start lost");
      end else if (status[STATUS_START_REFUSED]) begin
        if (!allow_refusal)
          fail($sformatf("viewport start refused (status %h)", status));
        viewport.closed = 1;
        viewport.read_beats_base = -1;
        ring_write(REG_STATUS, 32'h80);
      end else begin
        if (status[STATUS_CANVAS_COMPLETE])
          fail($sformatf("CANVAS_COMPLETE read right after a start (status %h)", status));
        if (!status[STATUS_VIEWPORT_BUSY])
          fail($sformatf("VIEWPORT_BUSY clear right after a start (status %h)", status));
        if (done != 32'h0)
          fail($sformatf("DONE_COUNT %0d right after a start", done));
        if (count != 32'h0 && count != 32'(viewport.tile_count))
          fail($sformatf("TILE_COUNT %0d right after a start of %0d tiles", count, viewport.tile_count));
        accepted = 1;
      end
    endtask

    // Poll until the canvas is complete, then check everything the port shows
    task automatic wait_viewport(tfe_viewport viewport, logic [31:0] sticky_expected = '0,
                                 logic [31:0] sticky_care = STATUS_STICKY);
      logic [31:0] status;
      logic [31:0] done;
      logic [31:0] count;
      logic [31:0] enable;
      int          done_previous;
      int          polls;
      realtime     posted_at;
      done_previous = 0;
      polls         = 0;
      forever begin
        for (int i = 0; i < 48 && !ring_irq; i++)
          @(negedge ring_clk);
        ring_read(REG_DONE_COUNT, done);
        posted_at = $realtime;
        ring_read(REG_STATUS, status);
        if (viewport.complete() && posted_at > viewport.complete_time + 110.0 && !status[STATUS_CANVAS_COMPLETE])
          fail($sformatf("CANVAS_COMPLETE still clear %0.1f ns after the last tile was acknowledged",
                         posted_at - viewport.complete_time));
        if (int'(done[10:0]) < done_previous)
          fail($sformatf("DONE_COUNT fell from %0d to %0d", done_previous, done[10:0]));
        if (int'(done[10:0]) > viewport.tiles_acknowledged)
          fail($sformatf("DONE_COUNT %0d ahead of %0d acknowledged tiles", done[10:0], viewport.tiles_acknowledged));
        if (done[31:11] != '0)
          fail($sformatf("DONE_COUNT reads %h", done));
        done_previous = int'(done[10:0]);
        if (status[STATUS_CANVAS_COMPLETE]) begin
          if (!viewport.complete())
            fail($sformatf("CANVAS_COMPLETE with %0d of %0d tiles acknowledged", viewport.tiles_acknowledged,
                           viewport.tile_count));
          break;
        end
        polls++;
        if (polls > 400) begin
          fail($sformatf("viewport %0d not complete: %0d list reads, %0d of %0d tiles dispatched, %0d acknowledged, %0d of %0d beats written, status %h",
                           viewport.identifier, viewport.list_reads, viewport.dispatched.size(), viewport.tile_count,
                           viewport.tiles_acknowledged, viewport.beats_written, viewport.canvas_beats(), status));
          return;
        end
      end

      // Busy falls soon after complete
      polls = 0;
      while (status[STATUS_VIEWPORT_BUSY] && polls < 100) begin
        repeat (4) @(negedge ring_clk);
        ring_read(REG_STATUS, status);
        polls++;
      end
      if (status[STATUS_VIEWPORT_BUSY])
        fail("VIEWPORT_BUSY still set after CANVAS_COMPLETE");
      ring_read(REG_DONE_COUNT, done);
      ring_read(REG_TILE_COUNT, count);
      ring_read(REG_IRQ_ENABLE, enable);
      ring_read(REG_STATUS, status);
      if (done != 32'(viewport.tile_count))
        fail($sformatf("DONE_COUNT %0d at the end of a viewport of %0d tiles", done, viewport.tile_count));
      if (count != 32'(viewport.tile_count))
        fail($sformatf("TILE_COUNT %0d for a viewport of %0d tiles", count, viewport.tile_count));
      if (viewport.beats_written != viewport.canvas_beats())
        fail($sformatf("%0d of %0d canvas beats written", viewport.beats_written, viewport.canvas_beats()));
      if (!other_viewport_open(viewport))
        check_write_port_settled($sformatf("at the end of viewport %0d", viewport.identifier));
      if (viewport.read_beats_base >= 0 && read_requests_total - viewport.read_beats_base != viewport.read_beats())
        fail($sformatf("viewport %0d read %0d beats, expected exactly %0d", viewport.identifier,
                       read_requests_total - viewport.read_beats_base, viewport.read_beats()));
      if ((status & sticky_care) != (sticky_expected & sticky_care))
        fail($sformatf("status %h at the end of viewport %0d, sticky bits expected %h", status,
                       viewport.identifier, sticky_expected & sticky_care));
      repeat (2) @(negedge ring_clk);
      if (ring_irq != |(status & enable & 32'hFC))
        fail($sformatf("ring_irq %0d with status %h and enable %h", ring_irq, status, enable));
      viewport.closed = 1;
    endtask

    task automatic run_viewport(int count, int tile_width, int tile_height, int columns, int size_override = 0,
                                int canvas_offset = -1, int pitch = 0);
      tfe_viewport viewport;
      bit          accepted;
      prepare_viewport(count, tile_width, tile_height, columns, size_override, 0, -1, canvas_offset, pitch);
      start_viewport(viewport, accepted, 0);
      if (accepted)
        wait_viewport(viewport);
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    // Each pin low for exactly four of its own clock cycles
    task automatic pulse_resets(bit core, bit fabric, bit ring);
      if (core || fabric)
        abort_window = 1;
      if (fabric)
        pixel_pause = 1;
      if (core || fabric)
        foreach (viewports[v])
          if (!viewports[v].closed)
            viewports[v].aborted = 1;
      fork
        if (core) begin
          core_rst_n = 1'b0;
          #(core_pulse_cycles * core_period);
          core_rst_n = 1'b1;
        end
        if (fabric) begin
          fab_rst_n = 1'b0;
          #(4.0 * fabric_period);
          fab_rst_n = 1'b1;
          pixel_pause = 0;
          pixel_force = 1;
        end
        if (ring) begin
          ring_rst_n = 1'b0;
          #(4.0 * ring_period);
          ring_rst_n = 1'b1;
        end
      join
    endtask

    // Wait for the handshakes, check what a reset must leave, close the aborted viewport
    task automatic recover(bit core, bit fabric, bit ring, bit expect_abort);
      logic [31:0] status;
      int          waited;
      repeat (40) @(negedge ring_clk);
      if (core && !fabric) begin
        waited = 0;
        while ((read_queue.size() > 0 || r_holding || response_queue.size() > 0 || b_holding || burst_queue.size() > 0
                || data_queue.size() > 0 || axi_awvalid || axi_wvalid) && waited < 3000) begin
          @(negedge fab_clk);
          waited++;
        end
        if (read_queue.size() > 0 || r_holding)
          fail($sformatf("%0d read bursts still owed after a core reset", read_queue.size()));
        if (response_queue.size() > 0 || b_holding)
          fail($sformatf("%0d write responses still owed after a core reset", response_queue.size()));
        if (axi_awvalid || axi_wvalid)
          fail("AW or W still offered after the drain of a core reset");
        check_write_port_settled("after a core reset");
        repeat (12) @(negedge ring_clk);
      end
      if (fabric && !core) begin
        waited = 0;
        while (waited < 20000) begin
          bit owed;
          owed = 0;
          for (int p = 0; p < PIPES; p++)
            if (pipe_jobs[p].size() > 0 || pipe_tile[p] >= 0)
              owed = 1;
          if (!owed)
            break;
          @(negedge core_clk);
          waited++;
        end
        for (int p = 0; p < PIPES; p++) begin
          if (pipe_tile[p] >= 0)
            fail($sformatf("pipe %0d: payload of tile %0d not ended after a fabric reset", p, pipe_tile[p]));
          if (pipe_jobs[p].size() > 0)
            fail($sformatf("pipe %0d: %0d owed pixel tiles not taken after a fabric reset", p, pipe_jobs[p].size()));
        end
      end
      if (ring)
        ring_write(REG_IRQ_ENABLE, 32'h04);
      if (!core && !fabric)
        return;
      waited = 0;
      do begin
        ring_read(REG_STATUS, status);
        waited++;
        if (status[STATUS_VIEWPORT_BUSY] || status[STATUS_TABLE_BUSY])
          repeat (8) @(negedge ring_clk);
      end while ((status[STATUS_VIEWPORT_BUSY] || status[STATUS_TABLE_BUSY]) && waited < 200);
      if (status[STATUS_VIEWPORT_BUSY] || status[STATUS_TABLE_BUSY])
        fail($sformatf("still busy after a reset (status %h)", status));
      if (expect_abort && !status[STATUS_ABORTED])
        fail($sformatf("ABORTED not set by a reset of a busy job (status %h)", status));
      if (read_errors_sent + write_errors_sent == errors_at_clear
          && (status[STATUS_READ_ERROR] || status[STATUS_WRITE_ERROR]))
        fail($sformatf("error bit set by a reset with no error response (status %h)", status));
      if (core) begin
        logic [31:0] done;
        logic [31:0] count;
        ring_read(REG_DONE_COUNT, done);
        ring_read(REG_TILE_COUNT, count);
        if (status[3:0] != 4'h0 || done != 32'h0 || count != 32'h0)
          fail($sformatf("status %h, DONE_COUNT %0d, TILE_COUNT %0d after a core reset", status, done, count));
      end
      ring_write(REG_STATUS, STATUS_STICKY);
      errors_at_clear = read_errors_sent + write_errors_sent;
      foreach (viewports[v])
        if (viewports[v].aborted)
          viewports[v].closed = 1;
      abort_window    = 0;
      reads_forbidden = 1;
      endtask

    task automatic wait_read_beats(longint beats);
      longint target;
      int     waited;
      target = read_beats_total + beats;
      waited = 0;
      while (read_beats_total < target && waited < 200000) begin
        @(negedge fab_clk);
        waited++;
      end
    endtask

    task automatic wait_write_beats(longint beats);
      longint target;
      int     waited;
      target = write_beats_total + beats;
      waited = 0;
      while (write_beats_total < target && waited < 200000) begin
        @(negedge fab_clk);
        waited++;
      end
    endtask

    // ==========================================================================
    // Canvas stalls
    // ==========================================================================

    // Every pipe stops at one beat of its row, and the write port empties
    task automatic park_pipes(int row_beats, int phase);
      int waited;
      int unparked;
      park_row_beats = row_beats;
      park_phase     = phase;
      waited = 0;
      do begin
        @(negedge core_clk);
        waited++;
        unparked = 0;
        for (int p = 0; p < PIPES; p++)
          if (pipe_jobs[p].size() == 0 || pipe_pix_hold[p] || !pipe_parked(p))
            unparked++;
      end while ((unparked > 0 || write_idle_cycles < 32) && waited < 20000);
      if (unparked > 0)
        fail($sformatf("%0d pipes not parked at pixel beat %0d of a row, or out of pixels", unparked, phase));
      if (write_idle_cycles < 32)
        fail("write port not idle with every pipe parked");
    endtask

    // Canvas beats taken at the pixel link from the first stalled cycle until
    // none has been taken for 48 cycles
    task automatic count_absorbed(output int beats);
      int pixels;
      int waited;
      wait (stall_applied);
      waited = 0;
      while ((waited < 48 || core_cycle - last_take_cycle < 48) && waited < 4000) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 4000)
        fail("pixel link still taking beats 4000 cycles into a canvas stall");
      stall_logging = 0;
      pixels = 0;
      foreach (stall_takes[i])
        if (stall_takes[i] > stall_from - 0.01)
          pixels++;
      beats = pixels / 2;
    endtask

    task automatic measure_stall(output int beats);
      stall_takes.delete();
      stall_logging = 1;
      canvas_stall  = 1;
      count_absorbed(beats);
    endtask

    // Canvas beats inside the block once a stall has stopped the pixel link,
    // where each pipe's three-entry intake holds one and a half
    function automatic int beats_held();
      return int'((pixel_beats_total - 3 * PIPES) / 2 - write_beats_total - data_queue.size());
    endfunction

    // Stalls at start points of a round while every pipe streams. Each pipe
    // parks before the stall is released, so that the buffer drains at the
    // write port's rate, and all restart together.
    task automatic stall_sweep(int row_beats, int first_delay, int step, int stalls, output int worst,
                               output int least_held, output string counts, output string held);
      int beats;
      worst      = -1;
      least_held = -1;
      counts     = "";
      held       = "";
      for (int k = 0; k < stalls; k++) begin
        park_row_beats = row_beats;
        park_phase     = 0;
        canvas_stall   = 0;
        park_pipes(row_beats, 0);
        park_row_beats = 0;
        repeat (first_delay + step * k) @(negedge core_clk);
        measure_stall(beats);
        counts = $sformatf("%s %0d", counts, beats);
        held   = $sformatf("%s %0d", held, beats_held());
        if (worst < 0 || beats < worst)
          worst = beats;
        if (least_held < 0 || beats_held() < least_held)
          least_held = beats_held();
      end
      park_row_beats = row_beats;
      canvas_stall   = 0;
      park_pipes(row_beats, 0);
      park_row_beats = 0;
    endtask

    task automatic test_canvas_stall();
      tfe_viewport viewport;
      bit          accepted;
      int          worst;
      int          empty;
      int          short_worst;
      int          held;
      string       counts;
      string       held_counts;

      // Full bursts: 128-byte rows, canvas base and pitch multiples of 128
      prepare_viewport(40, 128, 64, 8, 400, 0, -1, 0, 9 * 128);

      // From an empty buffer: the stall is on and the pipes parked before the first pixel beat
      stall_takes.delete();
      stall_logging  = 1;
      canvas_stall   = 1;
      park_row_beats = 16;
      park_phase     = 0;
      start_viewport(viewport, accepted, 0);
      park_pipes(16, 0);
      park_row_beats = 0;
      count_absorbed(empty);

      // Every start phase of a 64-cycle round, one round after the pipes restart
      stall_sweep(16, 64, 1, 64, worst, held, counts, held_counts);
      $display("canvas stalls with 128-byte rows: beats absorbed by start phase%s", counts);
      $display("canvas stalls with 128-byte rows: beats held at the end%s", held_counts);
      $display("FIGURE canvas_stall_beats %0d", worst);
      $display("FIGURE canvas_stall_beats_empty %0d", empty);
      if (worst < 56)
        fail($sformatf("a canvas stall absorbed %0d beats at the worst start phase, fewer than 56", worst));
      if (empty < 128)
        fail($sformatf("a canvas stall from an empty buffer absorbed %0d beats, fewer than 128", empty));
      if (held < 128)
        fail($sformatf("a canvas stall left %0d beats in the block, fewer than the 128 of its regions", held));
      wait_viewport(viewport);

      // Short bursts fill the descriptor queue: 16-byte rows in 1-beat
      // bursts, then 32-byte rows 16 bytes off a 32-byte boundary, some split
      // into two 1-beat bursts by a 128-byte window. Each beat held in a
      // 16-byte stall is a burst, in the queue or the write master's AW register.
      short_worst = -1;
      for (int width = 16; width <= 32; width += 16) begin
        prepare_viewport(16, width, 1024 / width, 8, 400, 0, -1, width == 16 ? 48 : 80, 8 * width + 16);
        start_viewport(viewport, accepted, 0);
        stall_sweep(width / 8, 20, 7, 4, worst, held, counts, held_counts);
        $display("canvas stalls with %0d-byte rows: beats absorbed%s, held at the end%s", width, counts, held_counts);
        if (short_worst < 0 || worst < short_worst)
          short_worst = worst;
        if (width == 16 && held < 16 + 2)
          fail($sformatf("a stall of 1-beat bursts held %0d bursts, fewer than 16 descriptors and 2 AW entries",
                         held));
        wait_viewport(viewport);
      end
      $display("FIGURE canvas_stall_beats_short %0d", short_worst);
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================

    task automatic bring_up();
      core_rst_n = 1'b0;
      fab_rst_n  = 1'b0;
      ring_rst_n = 1'b0;
      repeat (6) @(negedge ring_clk);
      fab_rst_n  = 1'b1;
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (10) @(negedge ring_clk);
      anchor_next = $urandom_range(255);
      reads_forbidden = 1;
      ring_write(REG_IRQ_ENABLE, 32'h04);
    endtask

    // Gather-bound tiles first, then canvas-bound ones, each rate over the middle 80% of its part
    task automatic rate_viewport(output real gather_rate, output real canvas_rate);
      tfe_viewport viewport;
      bit          accepted;
      int          sizes[$];
      longint      gather_base;
      longint      canvas_base;
      longint      gather_bound_beats;
      longint      canvas_bound_beats;
      longint      canvas_skipped;

      for (int i = 0; i < 1024; i++)
        sizes.push_back(i < 512 ? random_range(1200, 1400) : random_range(500, 700));
      load_table(0, sizes, $urandom);
      prepare_viewport(GATHER_BOUND_TILES + CANVAS_BOUND_TILES, 32, 32, 16, 0, 0, GATHER_BOUND_TILES);
      gather_trace.delete();
      canvas_trace.delete();
      gather_base = read_beats_total;
      canvas_base = write_beats_total;
      trace_on = 1;
      start_viewport(viewport, accepted, 0);
      gather_bound_beats = 1 + (viewport.tile_count + 1) / 2;
      for (int n = 0; n < GATHER_BOUND_TILES; n++)
        gather_bound_beats += viewport.tiles[n].beats();
      canvas_skipped     = longint'(GATHER_BOUND_TILES) * viewport.beats_per_tile();
      canvas_bound_beats = longint'(CANVAS_BOUND_TILES) * viewport.beats_per_tile();
      wait_viewport(viewport);
      trace_on = 0;
      gather_rate = steady_rate(gather_trace, gather_base + gather_bound_beats / 10,
                                gather_base + gather_bound_beats * 9 / 10);
      canvas_rate = steady_rate(canvas_trace, canvas_base + canvas_skipped + canvas_bound_beats / 10,
                                canvas_base + canvas_skipped + canvas_bound_beats * 9 / 10);
    endtask

    // Sustained rate, payload latency and the activity for power
    task automatic test_workload();
      tfe_viewport viewport;
      bit          accepted;
      real         gather_rate;
      real         canvas_rate;
      longint      beats_before;
      longint      bursts_before;

      beats_before  = write_beats_total;
      bursts_before = write_bursts_total;
      rate_viewport(gather_rate, canvas_rate);
      $display("FIGURE gather_beats_per_cycle %0.3f", gather_rate);
      $display("FIGURE canvas_beats_per_cycle %0.3f", canvas_rate);
      if (write_bursts_total == bursts_before)
        fail("no AW taken in the workload");
      else
        $display("FIGURE canvas_beats_per_aw %0.3f",
                 real'(write_beats_total - beats_before) / real'(write_bursts_total - bursts_before));
      if (gather_rate < 0.99)
        fail($sformatf("gather rate %0.3f beats per core cycle", gather_rate));
      if (canvas_rate < 0.99)
        fail($sformatf("canvas rate %0.3f beats per core cycle", canvas_rate));
      for (int p = 0; p < PIPES; p++)
        $display("pipe %0d: %0d payload bytes, %0d buffer wraps", p, pipe_payload_bytes[p], pipe_payload_bytes[p] / 4096);

      // Payload latency with every payload already in its buffer
      latency_mode = 1;
      for (int p = 0; p < PIPES; p++)
        latency_ready[p] = 0;
      prepare_viewport(16, 16, 16, 4, 0, 0, 0);
      start_viewport(viewport, accepted, 0);
      while (read_queue.size() > 0 || fabric_cycle - last_read_beat_cycle < 300)
        @(negedge fab_clk);
      latency_released = 1;
      for (int p = 0; p < PIPES; p++) begin
        latency_ready[p] = 1;
        repeat (5) @(negedge core_clk);
      end
      wait_viewport(viewport);
      latency_released = 0;
      latency_mode = 0;
      $display("FIGURE payload_latency_cycles %0d", latency_worst);
      if (latency_samples == 0)
        fail("no payload latency sample");
      if (latency_worst > 5)
        fail($sformatf("payload latency of %0d core cycles", latency_worst));
    endtask

    // The workload's traffic with the memory at the supported read latency
    task automatic test_long_latency();
      real gather_rate;
      real canvas_rate;
      memory_latency = int'($floor(SUPPORTED_LATENCY_CYCLES * core_period / fabric_period));
      $display("memory read latency %0d fabric cycles", memory_latency);
      rate_viewport(gather_rate, canvas_rate);
      $display("canvas rate at this latency %0.3f beats per core cycle", canvas_rate);
      $display("FIGURE gather_beats_per_cycle_long_latency %0.3f", gather_rate);
      if (gather_rate < 0.98)
        fail($sformatf("gather rate %0.3f beats per core cycle at a read latency of %0d core cycles", gather_rate,
                       SUPPORTED_LATENCY_CYCLES));
    endtask

    // Beats per core cycle between two beat counts
    function automatic real steady_rate(longint trace[$], longint low, longint high);
      int first;
      int last;
      first = -1;
      last  = -1;
      foreach (trace[i]) begin
        if (first < 0 && trace[i] >= low)
          first = i;
        if (last < 0 && trace[i] >= high)
          last = i;
      end
      if (first < 0 || last <= first)
        return 0.0;
      $display("steady window of %0d core cycles, %0d beats", last - first, trace[last] - trace[first]);
      if (last - first < 4096)
        fail($sformatf("steady window of %0d core cycles is short", last - first));
      return real'(trace[last] - trace[first]) / real'(last - first);
    endfunction

    task automatic random_stalls();
      memory_latency = random_range(2, 40);
      latency_random = random_range(0, 12);
      write_latency  = random_range(1, 20);
      ar_ready_pct   = random_range(30, 90);
      r_valid_pct    = random_range(30, 90);
      aw_ready_pct   = random_range(30, 90);
      w_ready_pct    = random_range(30, 90);
      b_valid_pct    = random_range(30, 90);
      tok_ready_pct  = random_range(30, 90);
      pay_ready_pct  = random_range(30, 90);
      pix_valid_pct  = random_range(30, 90);
      ring_in_pct    = random_range(40, 90);
      ring_out_pct   = random_range(40, 90);
    endtask

    task automatic test_stalls();
      load_random_table(0, 512, 1, 3000);
      for (int round = 0; round < 4; round++) begin
        random_stalls();
        passthrough_pct = 10;
        run_viewport(random_range(40, 80), 16 * random_range(1, 3), random_range(1, 6), random_range(1, 9),
                     round == 1 ? 3000 : 0);
      end
      steady_traffic();
      test_canvas_stall();
    endtask

    task automatic steady_traffic();
      memory_latency  = 24;
      latency_random  = 0;
      write_latency   = 6;
      ar_ready_pct    = 100;
      r_valid_pct     = 100;
      aw_ready_pct    = 100;
      w_ready_pct     = 100;
      b_valid_pct     = 100;
      tok_ready_pct   = 100;
      pay_ready_pct   = 100;
      pix_valid_pct   = 100;
      ring_in_pct     = 100;
      ring_out_pct    = 100;
      passthrough_pct = 0;
      wait_ring_idle();
    endtask

    task automatic test_errors();
      tfe_viewport viewport;
      bit          accepted;
      logic [31:0] status;
      longint      errors_before;
      load_random_table(0, 256, 1, 2000);
      ring_write(REG_IRQ_ENABLE, 32'h60);
      read_error_pct  = 3;
      write_error_pct = 3;
      ar_ready_pct    = 80;
      b_valid_pct     = 70;
      prepare_viewport(60, 32, 2, 8);
      start_viewport(viewport, accepted, 0);
      wait_viewport(viewport, 32'h60, 32'hF0);
      if (read_errors_sent == 0 || write_errors_sent == 0)
        fail("no error response was sent");
      if (!ring_irq)
        fail("ring_irq low with READ_ERROR and WRITE_ERROR enabled");

      // Write one to clear, one bit at a time
      ring_write(REG_STATUS, 32'h20);
      ring_read(REG_STATUS, status);
      if (status[STATUS_READ_ERROR] || !status[STATUS_WRITE_ERROR])
        fail($sformatf("status %h after clearing READ_ERROR", status));
      ring_write(REG_STATUS, 32'h40);
      ring_read(REG_STATUS, status);
      if (status[7:4] != 4'h0)
        fail($sformatf("status %h after clearing WRITE_ERROR", status));
      repeat (2) @(negedge ring_clk);
      if (ring_irq)
        fail("ring_irq high with every enabled bit clear");

      // Errors on the table load alone
      read_error_pct  = 20;
      write_error_pct = 0;
      errors_before   = read_errors_sent;
      load_random_table(256, 64, 1, 500);
      ring_read(REG_STATUS, status);
      if (read_errors_sent > errors_before && !status[STATUS_READ_ERROR])
        fail($sformatf("READ_ERROR not set by a table load with error responses (status %h)", status));
      ring_write(REG_STATUS, STATUS_STICKY);

      // Clean again, with EXOKAY taken as success
      read_error_pct = 0;
      exokay_pct     = 20;
      ring_write(REG_IRQ_ENABLE, 32'h04);
      prepare_viewport(40, 16, 4, 5);
      start_viewport(viewport, accepted, 0);
      wait_viewport(viewport, 32'h00, 32'hF0);
    endtask

    task automatic check_register_map();
      logic [31:0] value;
      logic [7:0]  offsets[$];
      offsets = '{REG_IRQ_ENABLE, REG_LIST_ADDR_LO, REG_LIST_ADDR_HI, REG_TABLE_ADDR_LO, REG_TABLE_ADDR_HI,
                  REG_TABLE_FIRST, REG_TABLE_COUNT, REG_TABLE_OFFSET, REG_PAYLOAD_LO, REG_PAYLOAD_HI,
                  REG_CANVAS_LO, REG_CANVAS_HI, REG_CANVAS_PITCH, REG_TILE_SIZE, REG_CANVAS_COLUMNS};
      offsets.shuffle();
      foreach (offsets[i]) begin
        void'(ring_post(1, offsets[i] | 8'($urandom_range(3)), $urandom));
        void'(ring_post(0, offsets[i] | 8'($urandom_range(3)), 0));
      end
      for (int offset = 'h50; offset < 'h100; offset += 4)
        if (chance(25)) begin
          void'(ring_post(1, 8'(offset), $urandom));
          void'(ring_post(0, 8'(offset), 0));
        end
      void'(ring_post(0, REG_ID, 0));
      void'(ring_post(0, REG_ID | 8'h3, 0));
      void'(ring_post(0, REG_CONTROL, 0));
      void'(ring_post(1, REG_STATUS, 32'h0F));
      void'(ring_post(1, REG_DONE_COUNT, $urandom));
      void'(ring_post(1, REG_TILE_COUNT, $urandom));
      offsets.shuffle();
      foreach (offsets[i])
        void'(ring_post(0, offsets[i], 0));
      wait_ring_idle();
      ring_read(REG_DONE_COUNT, value);
      if (value != 32'h0)
        fail($sformatf("DONE_COUNT reads %h before any viewport", value));
      ring_read(REG_TILE_COUNT, value);
      if (value != 32'h0)
        fail($sformatf("TILE_COUNT reads %h before any viewport", value));
      ring_read(REG_STATUS, value);
      if (value != 32'h0)
        fail($sformatf("STATUS reads %h before any job", value));
      ring_write(REG_IRQ_ENABLE, 32'h04);
    endtask

    task automatic test_table_ring();
      tfe_viewport viewport;
      tfe_viewport second;
      bit          accepted;
      logic [31:0] status;
      logic [39:0] table_address;
      int          sizes[$];

      // The tester clock runs unrelated to ring_clk in functional mode
      scan_period     = 7.3;
      passthrough_pct = 30;
      ring_in_pct     = 70;
      ring_out_pct    = 50;
      check_register_map();

      // Several loads, some overlapping, one running past entry 1023
      load_random_table(0, 300, 1, 4000);
      load_random_table(500, 200, 1, 100);
      load_random_table(900, 200, 1, 4000);
      ring_write(REG_IRQ_ENABLE, 32'h08);
      load_random_table(100, 50, 200, 300);
      repeat (2) @(negedge ring_clk);
      if (!ring_irq)
        fail("ring_irq low with TABLE_DONE set and enabled");
      ring_write(REG_IRQ_ENABLE, 32'h04);
      for (int i = 1000; i < 1024; i++)
        if (!stored_valid[i])
          fail("entries 1000 to 1023 of the last load missing");
      run_viewport(80, 16, 2, 10);

      // Start refused while busy, and configuration written mid-viewport left unused
      prepare_viewport(120, 16, 4, 12);
      start_viewport(viewport, accepted, 0);
      wait_read_beats(40);
      for (int i = 0; i < 64; i++)
        sizes.push_back(random_range(1, 100));
      table_address = place_sizes(sizes);
      write_table_registers(table_address, 200, 64, 32'h1234_5678);
      void'(ring_post(1, REG_STATUS, STATUS_STICKY));
      void'(ring_post(1, REG_CONTROL, 32'h1));
      void'(ring_post(0, REG_STATUS, 0));
      void'(ring_post(1, REG_CONTROL, 32'h2));
      ring_read(REG_STATUS, status);
      if (!status[STATUS_START_REFUSED] || status[STATUS_TABLE_BUSY])
        fail($sformatf("start while busy not refused (status %h)", status));
      ring_write(REG_STATUS, 32'h80);
      prepare_viewport(50, 32, 2, 5);
      wait_viewport(viewport);

      // Both start bits at once: the table load is taken
      ring_in_pct = 100;
      passthrough_pct = 0;
      wait_ring_idle();
      viewport = capture_viewport();
      viewport.closed = 1;
      reads_forbidden = 0;
      void'(ring_post(1, REG_STATUS, STATUS_STICKY));
      void'(ring_post(1, REG_CONTROL, 32'h3));
      ring_read(REG_STATUS, status);
      if (!status[STATUS_START_REFUSED] || !status[STATUS_TABLE_BUSY])
        fail($sformatf("status %h after both start bits", status));
      model.load_table();
      foreach (sizes[i]) begin
        stored_size[200 + i]  = sizes[i];
        stored_valid[200 + i] = 1;
      end
      wait_table();

      // A second table start right behind the first is refused
      void'(ring_post(1, REG_STATUS, STATUS_STICKY));
      void'(ring_post(1, REG_CONTROL, 32'h2));
      void'(ring_post(1, REG_CONTROL, 32'h2));
      ring_read(REG_STATUS, status);
      if (!status[STATUS_START_REFUSED])
        fail($sformatf("status %h after a table start during a table load", status));
      model.load_table();
      wait_table();
      ring_write(REG_STATUS, STATUS_STICKY);

      // The viewport prepared mid-viewport, with the new table
      start_viewport(second, accepted, 0);
      wait_viewport(second);
      ring_in_pct  = 100;
      ring_out_pct = 100;
      passthrough_pct = 60;
      run_viewport(64, 16, 1, 64);
      passthrough_pct = 0;
      wait_ring_idle();
      if (passthrough_seen != passthrough_sent)
        fail($sformatf("%0d of %0d pass-through packets seen", passthrough_seen, passthrough_sent));
      $display("pass-through packets: %0d", passthrough_seen);
    endtask

    task automatic test_sizes();
      tfe_viewport viewport;
      bit          accepted;
      load_random_table(0, 1024, 1, 64);
      run_viewport(1, 16, 1, 1);
      run_viewport(1, 64, 3, 1);
      run_viewport(1024, 16, 2, 32);

      // Rows of 144, 32 and 16 bytes off the 128-byte windows, and one-row tiles
      run_viewport(40, 144, 2, 5, 0, 48, 5 * 144 + 16);
      run_viewport(40, 144, 1, 8, 0, 0, 8 * 144);
      run_viewport(64, 32, 1, 16, 0, 16, 16 * 32 + 48);
      run_viewport(64, 16, 1, 64, 0, 112);

      // Rows and tiles that follow each other in the canvas, pitch equal to the row
      run_viewport(16, 32, 4, 1, 0, 16, 32);

      // One canvas beat per tile and slow write responses fill the completion queue
      write_latency = 60;
      b_valid_pct   = 50;
      run_viewport(200, 16, 1, 20);
      write_latency = 6;
      b_valid_pct   = 100;

      // More tiles than contexts while some pipes stall for long stretches
      pay_ready_pct = 50;
      prepare_viewport(60, 16, 2, 6);
      for (int p = 0; p < PIPES; p += 2)
        pipe_pause_until[p] = core_cycle + 3000;
      start_viewport(viewport, accepted, 0);
      wait_viewport(viewport);
    endtask

    // Every start alignment, sizes from one byte to 64 KiB
    task automatic test_alignment();
      int          sizes[$];
      int          used[$];
      int          classes[$];
      int          position;
      logic [31:0] offset;
      tfe_viewport viewport;
      bit          accepted;
      int          top;
      logic [39:0] base;
      classes = '{1, 2, 7, 8, 9, 15, 16, 17, 31, 33, 64, 100, 777, 1000, 4095, 4096, 4097, 5000};
      offset   = $urandom & 32'h00FF_FFF0;
      position = 0;
      for (int alignment = 0; alignment < 16; alignment++)
        for (int k = 0; k < 4; k++) begin
          int filler;
          filler = ((alignment - position) % 16 + 16) % 16 + 16;
          sizes.push_back(filler);
          position += filler;
          used.push_back(sizes.size());
          sizes.push_back(alignment == 3 && k == 0 ? 65536 :
                          alignment == 12 && k == 1 ? 65535 :
                          alignment == 0 && k == 2 ? 65536 :
                          classes[$urandom_range(classes.size() - 1)]);
          position += sizes[sizes.size() - 1];
        end
      load_table(0, sizes, offset);

      // Only the chosen tiles go in the list, at their stored sizes
      foreach (stored_valid[i])
        stored_valid[i] = 0;
      foreach (used[i])
        stored_valid[used[i]] = 1;
      pay_ready_pct = 80;
      prepare_viewport(used.size(), 16, 2, 8, 0, 1);
      ring_write(REG_PAYLOAD_LO, PAYLOAD_REGION[31:0]);
      ring_write(REG_PAYLOAD_HI, {24'h0, PAYLOAD_REGION[39:32]});
      start_viewport(viewport, accepted, 0);
      begin
        bit seen[16];
        foreach (viewport.tiles[n])
          seen[viewport.tiles[n].payload_address[3:0]] = 1;
          foreach (seen[a])
            if (!seen[a])
              fail($sformatf("start alignment %0d not in the list", a));
        end
        wait_viewport(viewport);

        // The same tiles with the largest one across the top of the 40-bit address space
        top = used[0];
        foreach (used[i])
          if (stored_size[used[i]] > stored_size[top])
            top = used[i];
        base = 40'h0 - {8'h0, model.offsets[top]} - 40'(stored_size[top] / 2);
        prepare_viewport(used.size(), 16, 2, 8, 0, 1);
        ring_write(REG_PAYLOAD_LO, base[31:0]);
        ring_write(REG_PAYLOAD_HI, {24'h0, base[39:32]});
        start_viewport(viewport, accepted, 0);
        wait_viewport(viewport);
        endtask

    // Every pipe buffer wraps several times
    task automatic test_wrap();
      longint start_bytes[PIPES];
      load_random_table(0, 256, 1500, 3500);
      pay_ready_pct = 70;
      pix_valid_pct = 80;
      for (int p = 0; p < PIPES; p++)
        start_bytes[p] = pipe_payload_bytes[p];
      run_viewport(64, 16, 8, 8);
      for (int p = 0; p < PIPES; p++) begin
        $display("pipe %0d: %0d buffer wraps", p, (pipe_payload_bytes[p] - start_bytes[p]) / 4096);
        if (pipe_payload_bytes[p] - start_bytes[p] < 3 * 4096)
          fail($sformatf("pipe %0d buffer wrapped fewer than three times", p));
      end
    endtask

    // One reset in mid-viewport, triggered by a transfer, then recovery
    // Triggers: 0 a read beat, 1 a pixel beat, 2 none, 3 the read-return FIFO full, 4 canvas writes stalled
    task automatic reset_in_viewport(bit core, bit fabric, bit ring, int trigger, int delay);
      tfe_viewport viewport;
      bit          accepted;
      bit          busy_at_reset;
      int          waited;
      int          saved_aw_ready;
      int          saved_w_ready;
      if (trigger == 3)
        prepare_viewport(random_range(24, 48), 16, 2, 8, 4000);
      else if (trigger == 4)
        prepare_viewport(random_range(24, 48), 32, 8, 8, 64);
      else
        prepare_viewport(random_range(24, 48), 16, 2, 8);
      start_viewport(viewport, accepted, 0);
      wait_read_beats(random_range(16, trigger == 4 ? 40 : 120));
      saved_aw_ready = aw_ready_pct;
      saved_w_ready  = w_ready_pct;
      case (trigger)
        0: @(read_beat_event);
        1: @(pixel_beat_event);
        3: begin
          waited = 0;
          while (axi_rready && waited < 20000) begin
            @(negedge fab_clk);
            waited++;
          end
          if (waited >= 20000)
            fail("read-return FIFO never full before the reset");
        end
        4: begin
          aw_ready_pct = 0;
          w_ready_pct  = 0;
          repeat (200) @(negedge fab_clk);
        end
        default: ;
      endcase
      if (core)
        repeat (delay) @(negedge core_clk);
      else if (fabric)
        repeat (delay) @(negedge fab_clk);
      else
        repeat (delay) @(negedge ring_clk);
      busy_at_reset = !viewport.complete();
      pulse_resets(core, fabric, ring);
      aw_ready_pct = saved_aw_ready;
      w_ready_pct  = saved_w_ready;
      if (ring && !core && !fabric) begin
        recover(0, 0, 1, 0);
        wait_viewport(viewport);
      end else begin
        recover(core, fabric, ring, busy_at_reset && !ring);
      end
    endtask

    // A reset on the burst write path, then a status read in the first ring
    // cycle after it and a full viewport against the model
    // Points: 0 inside a burst's W beats, 1 an AW taken ahead of its W beats,
    // 2 an open burst in every region, 3 a pixel beat that ends a row, 4 none,
    // 5 an AW held back with W beats taken ahead of it. At points 1 and 5 the
    // held channel is released 64 x delay fabric cycles after the pin rises.
    task automatic burst_reset(bit core, bit fabric, int point, int delay);
      tfe_viewport viewport;
      bit          accepted;
      bit          busy_at_reset;
      bit          ok;
      logic [31:0] status;
      int          status_tag;
      int          waited;
      int          saved_aw_ready;
      int          saved_w_ready;
      saved_aw_ready = aw_ready_pct;
      saved_w_ready  = w_ready_pct;
      prepare_viewport(random_range(24, 40), 128, 4, 8, 600, 0, -1, 0, 128 * random_range(8, 9));
      start_viewport(viewport, accepted, 0);
      waited = 0;
      case (point)
        0: begin
          w_ready_pct = 50;
          wait_write_beats(16);
          while ((burst_queue.size() == 0 || burst_queue[0].taken == 0) && waited < 20000) begin
            @(negedge fab_clk);
            waited++;
          end
        end
        1: begin
          wait_write_beats(16);
          w_ready_pct = 0;
          while ((burst_queue.size() == 0 || burst_queue[burst_queue.size() - 1].taken > 0) && waited < 20000) begin
            @(negedge fab_clk);
            waited++;
          end
        end
        2: park_pipes(16, 8);
        3: begin
          wait_write_beats(24);
          @(row_end_event);
        end
        5: begin
          wait_write_beats(16);
          aw_ready_pct = 0;
          while (!(axi_awvalid && aw_waiting) && waited < 20000) begin
            @(negedge fab_clk);
            waited++;
          end

          // W beats go on ahead of the held AW
          repeat (20) @(negedge fab_clk);
        end
        default: wait_read_beats(random_range(16, 120));
      endcase
      if (waited >= 20000)
        fail($sformatf("reset point %0d of the write port not reached", point));
      if (point != 1 && point != 5)
        repeat (delay) @(negedge core_clk);
      busy_at_reset = !viewport.complete();
      $display("reset (core %0d, fabric %0d) at write point %0d, delay %0d: %0d AWs owed W beats%s, %0d W beats ahead",
               core, fabric, point, delay, burst_queue.size(),
               burst_queue.size() > 0 ? $sformatf(" (head %0d of %0d)", burst_queue[0].taken, burst_queue[0].beats) : "",
               data_queue.size());
      pulse_resets(core, fabric, 0);
      status_tag     = ring_post(0, REG_STATUS, 0);
      park_row_beats = 0;
      fork
        begin
          if (point == 1 || point == 5)
            repeat (64 * delay) @(negedge fab_clk);
          aw_ready_pct = saved_aw_ready;
          w_ready_pct  = saved_w_ready;
        end
      join_none
      ring_wait(status_tag, status, ok);
      if (!ok)
        fail("status read in the first ring cycle after a reset lost");
      recover(core, fabric, 0, busy_at_reset);
      case ((point + delay) % 3)
        0:       run_viewport(16, 144, 1, 5, 0, 16 * random_range(0, 7), 5 * 144 + 16);
        1:       run_viewport(24, 32, 2, 8, 0, 16 * random_range(1, 7));
        default: run_viewport(16, 128, 2, 4, 0, 0, 4 * 128);
      endcase
    endtask

    task automatic burst_resets(bit core, bit fabric);
      burst_reset(core, fabric, 4, random_range(0, 400));
      for (int delay = 0; delay < 2; delay++)
        burst_reset(core, fabric, 0, delay);
      burst_reset(core, fabric, 1, 0);
      burst_reset(core, fabric, 1, 3);
      burst_reset(core, fabric, 5, 3);
      burst_reset(core, fabric, 2, 0);

      // Each cycle around the closing beat of a row, granted, written and its descriptor pushed
      for (int delay = 0; delay < 8; delay++)
        burst_reset(core, fabric, 3, delay);
    endtask

    // A start pending in the ring node across a core reset is dropped
    task automatic start_across_core_reset(int delay);
      tfe_viewport viewport;
      logic [31:0] status;
      int          tag;
      prepare_viewport(8, 16, 2, 4);
      ring_write(REG_STATUS, STATUS_STICKY);
      viewport = capture_viewport();
      tag = ring_post(1, REG_CONTROL, 32'h1);
      reads_forbidden = 0;
      while (ring_accepted_tag != tag)
        @(ring_accept_event);
      repeat (delay) @(negedge core_clk);
      pulse_resets(1, 0, 0);
      viewport.aborted = 1;
      repeat (40) @(negedge ring_clk);
      ring_read(REG_STATUS, status);
      // Taken before the pin fell: accepted, then dropped or aborted, never refused
      if (!status[STATUS_ABORTED] || status[STATUS_START_REFUSED])
        fail($sformatf("start taken just before a core reset: status %h, expected ABORTED alone", status));
      recover(1, 0, 0, 0);
    endtask

    task automatic test_reset_core();
      load_random_table(0, 512, 1, 600);
      pay_ready_pct = 80;

      // Random point of a viewport, then each cycle of a read crossing
      reset_in_viewport(1, 0, 0, 2, random_range(0, 400));
      for (int delay = 0; delay < 6; delay++)
        reset_in_viewport(1, 0, 0, 0, delay);
      for (int delay = 0; delay < 4; delay++)
        reset_in_viewport(1, 0, 0, 1, delay);

      // Resets while the read-return FIFO is full and axi_rready is low
      pay_ready_pct = 100;
      for (int delay = 0; delay < 3; delay++)
        reset_in_viewport(1, 0, 0, 3, delay);
      pay_ready_pct = 80;

      // A long reset, so that the drain happens while the pin is low
      core_pulse_cycles = 80;
      reset_in_viewport(1, 0, 0, 0, 2);
      core_pulse_cycles = 4;

      // A table load cut by the reset, then reloaded
      reset_in_table_load(1, 0);

      // Resets on the burst write path
      burst_resets(1, 0);

      // A start pending across the reset is dropped with ABORTED
      for (int delay = 0; delay < 24; delay += 2)
        start_across_core_reset(delay);

      // Access in the first ring cycle after the pin rises
      first_access_after(1, 0, 0);
      run_viewport(128, 32, 2, 8);

      // A core reset while idle starts nothing and aborts nothing
      idle_reset(1, 0, 0);
    endtask

    task automatic reset_in_table_load(bit core, bit fabric);
      int          sizes[$];
      logic [39:0] table_address;
      bit          accepted;
      for (int i = 0; i < 1024; i++)
        sizes.push_back(random_range(1, 600));
      table_address = place_sizes(sizes);
      write_table_registers(table_address, 0, 1024, $urandom);
      start_table(accepted, 0);
      wait_read_beats(random_range(8, 200));
      pulse_resets(core, fabric, 0);
      recover(core, fabric, 0, 1);
      foreach (stored_valid[i])
        stored_valid[i] = 0;
      load_random_table(0, 512, 1, 600);
    endtask

    task automatic test_reset_fabric();
      tfe_viewport viewport;
      bit          accepted;
      load_random_table(0, 512, 1, 3000);

      // One error of each kind leaves both error toggles set, which the reset then clears
      read_error_pct     = 100;
      write_error_pct    = 100;
      read_error_budget  = 1;
      write_error_budget = 1;
      prepare_viewport(8, 16, 2, 8);
      start_viewport(viewport, accepted, 0);
      wait_viewport(viewport, 32'h60, 32'hF0);
      if (read_errors_sent != 1 || write_errors_sent != 1)
        fail($sformatf("%0d read and %0d write errors sent, expected one each", read_errors_sent, write_errors_sent));
      read_error_pct     = 0;
      write_error_pct    = 0;
      read_error_budget  = -1;
      write_error_budget = -1;
      ring_write(REG_STATUS, STATUS_STICKY);

      pay_ready_pct = 60;
      reset_in_viewport(0, 1, 0, 2, random_range(0, 400));
      for (int delay = 0; delay < 3; delay++)
        reset_in_viewport(0, 1, 0, 4, delay);
      for (int delay = 0; delay < 6; delay++)
        reset_in_viewport(0, 1, 0, 0, delay);
      for (int delay = 0; delay < 8; delay++)
        reset_in_viewport(0, 1, 0, 1, delay);
      reset_in_table_load(0, 1);
      burst_resets(0, 1);
      $display("payloads cut short by a fabric reset: %0d", terminated_payloads);
      if (terminated_payloads == 0)
        fail("no fabric reset hit a payload in progress");
      first_access_after(0, 1, 0);
      run_viewport(128, 32, 2, 8);
    endtask

    task automatic test_reset_ring();
      load_random_table(0, 512, 1, 600);
      pay_ready_pct = 80;
      passthrough_pct = 20;
      reset_in_viewport(0, 0, 1, 2, random_range(0, 100));
      for (int delay = 0; delay < 4; delay++)
        reset_in_viewport(0, 0, 1, 0, delay);

      // Ring reset in each cycle of a start crossing
      for (int delay = -2; delay < 6; delay++)
        start_across_ring_reset(delay);
      first_access_after(0, 0, 1);
      passthrough_pct = 0;
      run_viewport(128, 32, 2, 8);

      // A ring reset while idle starts nothing and aborts nothing
      idle_reset(0, 0, 1);
      endtask

      task automatic idle_reset(bit core, bit fabric, bit ring);
        logic [31:0] status;
        reads_forbidden = 1;
        pulse_resets(core, fabric, ring);
        repeat (40) @(negedge ring_clk);
        if (ring)
          ring_write(REG_IRQ_ENABLE, 32'h04);
        ring_read(REG_STATUS, status);
        if (status[STATUS_ABORTED] || status[STATUS_VIEWPORT_BUSY] || status[STATUS_TABLE_BUSY])
          fail($sformatf("status %h after a reset while idle", status));
        repeat (40) @(negedge ring_clk);
        recover(core, fabric, ring, 0);
      endtask

    task automatic start_across_ring_reset(int delay);
      tfe_viewport viewport;
      logic [31:0] status;
      int          tag;
      prepare_viewport(16, 16, 2, 4);
      ring_write(REG_STATUS, STATUS_STICKY);
      viewport = capture_viewport();
      reads_forbidden = 0;

      // A negative delay lowers the pin first, so that the start lands in the synchronizer's window
      if (delay < 0) begin
        fork
          pulse_resets(0, 0, 1);
        join_none
        repeat (-delay) @(negedge ring_clk);
        tag = ring_post(1, REG_CONTROL, 32'h1);
        while (ring_accepted_tag != tag)
          @(ring_accept_event);
        wait (ring_rst_n);
      end else begin
        tag = ring_post(1, REG_CONTROL, 32'h1);
        while (ring_accepted_tag != tag)
          @(ring_accept_event);
        repeat (delay) @(negedge ring_clk);
        pulse_resets(0, 0, 1);
      end
      repeat (40) @(negedge ring_clk);
      ring_write(REG_IRQ_ENABLE, 32'h04);
      $display("ring reset %0d ring cycles after a start: %0d list reads", delay, viewport.list_reads);
      if (viewport.list_reads > 0) begin
        wait_viewport(viewport);
      end else begin
        ring_read(REG_STATUS, status);
        if (status[STATUS_VIEWPORT_BUSY])
          fail($sformatf("viewport busy without reading its list (status %h)", status));
        viewport.closed = 1;
        reads_forbidden = 1;
      end
    endtask

    task automatic test_reset_all();
      load_random_table(0, 512, 1, 600);
      pay_ready_pct = 80;
      reset_in_viewport(1, 1, 1, 2, random_range(0, 400));
      for (int delay = 0; delay < 6; delay++)
        reset_in_viewport(1, 1, 1, delay % 2, delay);
      first_access_after(1, 1, 1);
      run_viewport(128, 32, 2, 8);
      test_modes();
    endtask

    // ==========================================================================
    // Test modes
    // ==========================================================================

    // Capture with a viewport in flight: every trigger gives the core and the
    // fabric exactly two cycles, seen as two payload beats on each watched pipe
    // and two W beats, checked against the model. Then a shift of zeros
    // through every chain, and after a reset of all domains a table load and a
    // viewport. The netlist with chains shifts chain data, so nothing of the
    // functional state is expected to survive the shift.
    task automatic test_modes();
      tfe_viewport viewport;
      bit          accepted;
      logic [31:0] status;
      logic [31:0] scan_out_last;
      int          waited;
      int          changes;
      realtime     trigger_at;

      load_random_table(0, 256, 600, 1200);
      pay_ready_pct = 100;
      prepare_viewport(64, 32, 8, 8);
      start_viewport(viewport, accepted, 0);

      // Canvas writes stall once some have gone out, which fills the canvas
      // buffer; then the payload links stall, which fills the pipe buffers
      waited = 0;
      while (write_beats_total < 32 && waited < 40000) begin
        @(negedge fab_clk);
        waited++;
      end
      aw_ready_pct = 0;
      w_ready_pct  = 0;
      repeat (400) @(negedge fab_clk);
      pay_ready_pct = 0;
      waited = 0;
      while ((read_queue.size() > 0 || r_holding || b_holding || response_queue.size() > 0 || axi_arvalid
              || fabric_cycle - last_read_beat_cycle < 300) && waited < 40000) begin
        @(negedge fab_clk);
        waited++;
      end
      wait_ring_idle();

      // Every domain lowers its valids and readies, then the watched links are chosen
      scan_hold = 1;
      wait (core_frozen && fabric_frozen && ring_frozen);
      capture_pipes = '0;
      for (int p = 0; p < PIPES; p++)
        if (pipe_pay_valid[p] && pipe_tile[p] >= 0) begin
          tfe_tile tile;
          tile = pipe_viewport[p].tiles[pipe_tile[p]];
          if (tile.size - pipe_position[p] > 8 * (2 * CAPTURE_TRIGGERS + 2))
            capture_pipes[p] = 1;
        end
      $display("capture: payload links of pipes %b followed, canvas write waiting %0d", capture_pipes,
               axi_awvalid && axi_wvalid);
      if (capture_pipes == '0)
        fail("capture: no payload link in mid-tile to follow");
      if (!axi_awvalid || !axi_wvalid)
        fail("capture: no canvas write waiting to follow");

      // The tester takes scan_clk while it is low and sets the mode pins
      // while the fast clocks are low: shift mode first, with scan_clk held
      // low, then scan_en falls for capture
      wait (!scan_clk);
      scan_manual = 1;
      scan_in     = '0;
      #(0.5);
      wait (!core_clk && !fab_clk);
      scan_en_pin   = 1'b1;
      scan_mode_pin = 1'b1;
      ->scan_pins_set;
      #(TESTER_PERIOD / 2.0);
      scan_en_pin   = 1'b0;
      ->scan_pins_set;
      #(TESTER_PERIOD);
      for (int p = 0; p < PIPES; p++) begin
        capture_beats[p]    = 0;
        capture_pay_seen[p] = {pipe_pay_valid[p], pipe_pay_last[p], pipe_pay_bytes[p*3 +: 3], pipe_pay_data[p*64 +: 64]};
      end
      capture_writes  = 0;
      capture_aw_seen = {axi_awvalid, axi_awlen, axi_awaddr};
      capture_w_seen  = {axi_wvalid, axi_wlast, axi_wdata};
      capture_watch   = 1;
      pipe_pay_ready  = capture_pipes;
      axi_awready     = 1'b1;
      axi_wready      = 1'b1;

      // No cycle without a trigger
      #(2.0 * TESTER_PERIOD);
      capture_check(0, "before the first trigger");

      // Each trigger: scan_clk high for half a period, then held low for one
      // more period, as the tester does
      for (int t = 1; t <= CAPTURE_TRIGGERS; t++) begin
        #(0.001 * $urandom_range(1500));
        trigger_at = $realtime;
        scan_clk = 1'b1;
        #(TESTER_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(trigger_at + 9.0 * core_period - $realtime);
        capture_check(2 * t, $sformatf("9 core cycles after trigger %0d", t));
        if (t < CAPTURE_TRIGGERS)
          #(trigger_at + 2.0 * TESTER_PERIOD - $realtime);
      end

      // Shift: scan_en rises within the period after the last trigger, and
      // zeros are shifted through chains of up to 600 flops
      scan_en_pin = 1'b1;
      ->scan_pins_set;
      #(trigger_at + 2.0 * TESTER_PERIOD - $realtime);
      capture_check(2 * CAPTURE_TRIGGERS, "at the end of capture");
      capture_watch = 0;
      changes = 0;
      scan_out_last = scan_out;
      for (int i = 0; i < 660; i++) begin
        scan_clk = 1'b1;
        #(TESTER_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(TESTER_PERIOD / 2.0);
        if (i >= 620 && scan_out !== scan_out_last)
          changes++;
        scan_out_last = scan_out;
      end
      if (changes > 0)
        fail($sformatf("scan_out still changing after 620 shifts of zeros (%h)", scan_out));

      // Functional mode again, switched with every clock low, and a reset of all domains
      scan_en_pin = 1'b0;
      ->scan_pins_set;
      #(TESTER_PERIOD / 2.0);
      wait (!core_clk && !fab_clk);
      scan_mode_pin = 1'b0;
      ->scan_pins_set;
      scan_manual = 0;
      abort_window = 1;
      foreach (viewports[v])
        if (!viewports[v].closed) begin
          viewports[v].aborted = 1;
          viewports[v].closed  = 1;
        end
      core_rst_n = 1'b0;
      fab_rst_n  = 1'b0;
      ring_rst_n = 1'b0;
      repeat (2) @(negedge ring_clk);
      scan_hold = 0;
      repeat (6) @(negedge ring_clk);
      core_rst_n = 1'b1;
      fab_rst_n  = 1'b1;
      ring_rst_n = 1'b1;
      repeat (10) @(negedge ring_clk);
      abort_window    = 0;
      reads_forbidden = 1;
      aw_ready_pct    = 100;
      w_ready_pct     = 100;
      pay_ready_pct   = 80;
      ring_write(REG_IRQ_ENABLE, 32'h04);
      ring_read(REG_STATUS, status);
      if (status != 32'h0)
        fail($sformatf("status %h after the reset that ends the test modes", status));

      // The table is loaded again, since a shift may write the memories
      foreach (stored_valid[i])
        stored_valid[i] = 0;
      load_random_table(0, 256, 1, 600);
      run_viewport(64, 32, 2, 8);
    endtask

    // Beats taken on each watched payload link and W beats so far in capture
    function automatic void capture_check(int expected, string when);
      for (int p = 0; p < PIPES; p++)
        if (capture_pipes[p] && capture_beats[p] != expected)
          fail($sformatf("capture: pipe %0d took %0d payload beats %s, expected %0d (two core cycles a trigger)",
                         p, capture_beats[p], when, expected));
      if (capture_writes != expected)
        fail($sformatf("capture: %0d W beats taken %s, expected %0d (two fabric cycles a trigger)",
                       capture_writes, when, expected));
    endfunction

    // A register access and a start in the first ring cycle after the pins rise
    task automatic first_access_after(bit core, bit fabric, bit ring);
      tfe_viewport running;
      tfe_viewport next;
      bit          accepted;
      logic [31:0] status;
      int          status_tag;
      int          start_tag;
      bit          ok;
      prepare_viewport(40, 16, 2, 8);
      start_viewport(running, accepted, 0);
      wait_read_beats(30);

      // The next viewport's registers, written while this one runs
      prepare_viewport(40, 16, 2, 8);
      wait_ring_idle();
      pulse_resets(core, fabric, ring);
      status_tag = ring_post(0, REG_STATUS, 0);
      if (!ring) begin
        next = capture_viewport();
        start_tag = ring_post(1, REG_CONTROL, 32'h1);
      end
      ring_wait(status_tag, status, ok);
      if (!ok)
        fail("status read in the first cycle after a reset lost");
      if (ring && !core && !fabric) begin
        recover(0, 0, 1, 0);
        wait_viewport(running);
        return;
      end
      if (ring) begin
        recover(core, fabric, ring, 0);
        return;
      end
      ring_wait(start_tag, status, ok);
      if (!ok)
        fail("start in the first cycle after a reset lost");

      // Refused, dropped with ABORTED, or run in full once the core is ready
      repeat (60) @(negedge ring_clk);
      ring_read(REG_STATUS, status);
      $display("start in the first ring cycle after a reset (core %0d, fabric %0d): status %h, %0d list reads",
               core, fabric, status, next.list_reads);
      if (next.list_reads == 0 && !status[STATUS_VIEWPORT_BUSY] && !status[STATUS_CANVAS_COMPLETE]) begin
        if (!status[STATUS_START_REFUSED] && !status[STATUS_ABORTED])
          fail($sformatf("start after a reset neither refused, aborted nor run (status %h)", status));
        next.closed = 1;
        recover(core, fabric, 0, 0);
      end else begin
        reads_forbidden = 0;
        wait_viewport(next, 32'h10, 32'h00);
        foreach (viewports[v])
          if (viewports[v].aborted)
            viewports[v].closed = 1;
        abort_window = 0;
        ring_write(REG_STATUS, STATUS_STICKY);
      end
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int watchdog_us;
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(1000.0 * watchdog_us);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
  end

  initial begin
    sequencer run;
    run = new();
    #1;
    run.bring_up();
    case (test_name)
      "workload":     run.test_workload();
      "long_latency": run.test_long_latency();
      "stalls":       run.test_stalls();
      "canvas_stall": begin
        run.load_random_table(0, 256, 1, 400);
        run.test_canvas_stall();
      end
      "errors":       run.test_errors();
      "table_ring":   run.test_table_ring();
      "sizes":        run.test_sizes();
      "alignment":    run.test_alignment();
      "wrap":         run.test_wrap();
      "reset_core":   run.test_reset_core();
      "reset_fabric": run.test_reset_fabric();
      "reset_ring":   run.test_reset_ring();
      "reset_all":    run.test_reset_all();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("canvas round robin: a refused pixel beat waited at most %0d canvas writes (bound %0d)", rr_wait_worst, RR_BOUND_WRITES);
    if (!other_viewport_open(null))
      check_write_port_settled("at the end of the test");
    repeat (20) @(negedge ring_clk);
    $display("FIGURE cycles %0d", core_cycle);
    $display("test %s seed %0d: %0d read beats, %0d canvas beats, %0d pixel beats, %0d tiles per pipe at most, %0d errors",
             test_name, seed, read_beats_total, write_beats_total, pixel_beats_total, outstanding_peak, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule
