--- a/tests/tfe_tb.sv
+++ b/tests/tfe_tb.sv
@@ -15,6 +15,73 @@
   // Full rate holds up to 63 bursts of 16 beats, less the fixed part of the round trip
   localparam int SUPPORTED_LATENCY_CYCLES = 750;
 
+  // Write tracker: a place for each burst in flight and a completion entry
+  // for each tile whose last burst is in flight. A place turns in the B
+  // latency (last W to B) and five fabric cycles: three from the issue to the
+  // last W, one from the B register to the count and one to the next issue.
+  // An entry is freed a cycle later, by the push of its completion. With
+  // tiles of eight one-beat bursts the entries bind: 16 x 8 bursts in
+  // L + 6 fabric cycles, 0.855 beats a core cycle at 170 ns.
+  localparam int  WRITE_BURSTS           = 128;
+  localparam int  WRITE_COMPLETIONS      = 16;
+  localparam int  TRACKER_TURN_CYCLES    = 5;
+  localparam int  COMPLETION_TURN_CYCLES = 6;
+
+  // One cycle more in the loop at 170 ns costs 0.57%
+  localparam real WRITE_RATE_TOLERANCE   = 0.005;
+
+  // A NoC that takes 64 writes in flight. A B frees a place for the AW at
+  // the head of the write master's AW register in the next cycle, and the
+  // burst issued into the freed entry has its W 2.5 cycles later and its AW
+  // two places on. With places freed less than two cycles apart the W is
+  // later than the AW, so 64 + 2 bursts turn in L + 5 cycles.
+  localparam int  NOC_WRITES             = 64;
+  localparam int  NOC_AW_ENTRIES         = 2;
+  localparam int  NOC_TURN_CYCLES        = 5;
+
+  // Viewports for a steady window of 4096 core cycles at full rate
+  localparam int  TRACKER_RATE_TILES     = 660;
+
+  // DONE_COUNT shows a completion within 200 ns, and its B takes a few cycles more
+  localparam real DONE_SHOW_NS           = 250.0;
+
+  // Drain of a core reset at 170 ns, from its request reaching the fabric:
+  // the last burst issued before it has its B in 170 ns and three cycles,
+  // and the count falls two cycles later
+  localparam real WRITE_DRAIN_NS         = 175.0;
+
+  // A start is accepted this long after the later of the core's pin rising
+  // and the last R or B owed at its reset
+  localparam real START_AFTER_DRAIN_NS   = 100.0;
+
+  // A fabric reset keeps each tile whose last B came this long before its
+  // pin fell: the completion reaches the core in two fabric and three core
+  // cycles, while the request takes as long to stop it
+  localparam real FABRIC_KEEP_NS         = 10.0;
+
+  // A start met by a fabric reset ends within this time of the later of its
+  // transfer at ring_in and the pin rising. The fabric is held for at most
+  // 16 ns after its pin rises, and STATUS follows the core within 100 ns.
+  // The swept jobs (a tile of one beat, or eight sizes) take under 0.5 us.
+  localparam real RESET_START_BOUND_NS   = 1000.0;
+
+  // Starts are swept in steps of under half a core cycle against each edge
+  // of a fabric reset of SWEEP_LOW_NS. A CONTROL write reaches the core
+  // about 14 ns after ring_in, a ring cycle and the core's synchronizer. The
+  // abort follows the pin's fall within three fabric and three core cycles,
+  // and ends within the fabric's 16 ns hold after the rise. The windows
+  // below (start at ring_in less pin edge) meet the core from six core
+  // cycles before the abort's first cycle to six after, and likewise
+  // around its last.
+  localparam real SWEEP_STEP_NS          = 0.5;
+  localparam real SWEEP_LOW_NS           = 40.0;
+  localparam real SWEEP_FALL_FIRST_NS    = -18.0;
+  localparam real SWEEP_FALL_LAST_NS     = -2.0;
+  localparam real SWEEP_RISE_FIRST_NS    = -16.0;
+  localparam real SWEEP_RISE_LAST_NS     = 0.0;
+  localparam int  SWEEP_TABLE_FIRST      = 1000;
+  localparam int  SWEEP_TABLE_SIZES      = 8;
+
   // ==========================================================================
   // Memory layout
   // ==========================================================================
@@ -93,6 +160,11 @@
   logic scan_en_pin   = 1'b0;
   event scan_pins_set;
 
+  // fab_rst_n is set the same way, since the block may gate its AXI valids
+  // with the pin itself
+  logic fab_rst_pin   = 1'b0;
+  event fab_rst_set;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -160,6 +232,9 @@
     scan_en   = scan_en_pin;
   end
 
+  always @(fab_rst_set)
+    fab_rst_n = fab_rst_pin;
+
   // ==========================================================================
   // Checking state
   // ==========================================================================
@@ -256,6 +331,11 @@
   int passthrough_pct = 0;
   int latency_random  = 0;
   int core_pulse_cycles = 4;
+  real fabric_pulse_cycles = 4.0;
+
+  // Writes the NoC takes in flight, 0 for no limit: axi_awready stays low
+  // while this many bursts are unanswered
+  int write_limit = 0;
 
   longint pipe_pause_until[PIPES];
   bit     pixel_pause = 0;
@@ -721,6 +801,17 @@
   longint        read_errors_sent = 0;
   longint        write_errors_sent = 0;
   longint        errors_at_clear = 0;
+  longint        write_responses_total = 0;
+  realtime       last_b_taken_at = 0;
+  realtime       last_r_taken_at = 0;
+  bit            ack_times_on = 0;
+  realtime       ack_times[$];
+
+  // Done probe: the B that completes a tile waits at the port until the
+  // sequencer has read DONE_COUNT and passes it
+  bit            done_probe = 0;
+  bit            done_probe_waiting = 0;
+  write_response done_probe_passed;
   event          read_beat_event;
   int            fabric_reset_age = 0;
   int            fabric_release_age = 0;
@@ -748,8 +839,17 @@
     return chance(exokay_pct) ? 2'b01 : 2'b00;
   endfunction
 
+  // Beats read of the table that the last table start names
+  logic [35:0] table_watch_first = '0;
+  int          table_watch_beats = 0;
+  int          table_watch_reads = 0;
+
   function automatic void accept_read(logic [39:0] address, logic [7:0] length);
     read_burst burst;
+    for (int i = 0; i <= int'(length); i++)
+      if (address[39:4] + 36'(i) >= table_watch_first
+          && address[39:4] + 36'(i) < table_watch_first + 36'(table_watch_beats))
+        table_watch_reads++;
     if (address[3:0] != 4'h0)
       fail($sformatf("read address %h is not 16-byte aligned", address));
     if (length > 8'd15)
@@ -903,12 +1003,34 @@
       viewport.beats_acknowledged[number]++;
       if (viewport.beats_acknowledged[number] == viewport.beats_per_tile()) begin
         viewport.tiles_acknowledged++;
+        if (ack_times_on)
+          ack_times.push_back($realtime);
         if (viewport.complete())
           viewport.complete_time = $realtime;
       end
     end
   endfunction
 
+  // The B would complete a tile: its beats are the last of that tile not yet acknowledged
+  function automatic bit completes_tile(write_response response);
+    foreach (response.numbers[i]) begin
+      tfe_viewport viewport;
+      int          number;
+      int          beats;
+      viewport = response.viewports[i];
+      number   = response.numbers[i];
+      if (viewport == null || number < 0)
+        continue;
+      beats = viewport.beats_acknowledged.exists(number) ? viewport.beats_acknowledged[number] : 0;
+      foreach (response.numbers[k])
+        if (response.viewports[k] == viewport && response.numbers[k] == number)
+          beats++;
+      if (beats == viewport.beats_per_tile())
+        return 1;
+    end
+    return 0;
+  endfunction
+
   function automatic bit other_viewport_open(tfe_viewport viewport);
     foreach (viewports[v])
       if (viewports[v] != viewport && !viewports[v].closed && !viewports[v].aborted)
@@ -1042,12 +1164,15 @@
           void'(read_queue.pop_front());
         read_beats_total++;
         last_read_beat_cycle = fabric_cycle;
+        last_r_taken_at = $realtime;
         ->read_beat_event;
       end
 
       // Write address and data, paired in AW order
       axi_awready = (chance(aw_ready_pct) || first_cycles) && !canvas_stall;
       axi_wready  = (chance(w_ready_pct) || first_cycles) && !canvas_stall;
+      if (write_limit > 0 && burst_queue.size() + response_queue.size() >= write_limit)
+        axi_awready = 1'b0;
       if (canvas_stall && !stall_applied) begin
         stall_applied = 1;
         stall_from    = $realtime + fabric_period / 2.0;
@@ -1067,6 +1192,13 @@
       write_idle_cycles = axi_awvalid || axi_wvalid || burst_queue.size() > 0 || data_queue.size() > 0 ? 0
                           : write_idle_cycles + 1;
 
+      // A B held by the done probe is due again in the next cycle
+      if (done_probe && !b_holding && response_queue.size() > 0 && response_queue[0] != done_probe_passed
+          && response_queue[0].ready_cycle <= fabric_cycle && completes_tile(response_queue[0])) begin
+        response_queue[0].ready_cycle = fabric_cycle + 1;
+        done_probe_waiting = 1;
+      end
+
       // Write response
       if (!b_holding && response_queue.size() > 0 && response_queue[0].ready_cycle <= fabric_cycle
           && chance(b_valid_pct)) begin
@@ -1076,6 +1208,8 @@
       axi_bvalid = b_holding;
       if (b_holding && axi_bready) begin
         b_holding = 0;
+        write_responses_total++;
+        last_b_taken_at = $realtime;
         acknowledge_write(response_queue.pop_front());
       end
     end
@@ -1083,6 +1217,64 @@
   end
 
   // ==========================================================================
+  // AXI valids in a fabric reset
+  // ==========================================================================
+
+  // A master may raise a valid only at a rising edge after ARESETn is high,
+  // so every edge of fab_clk that sees fab_rst_n low must see the three
+  // valids low, and they stay low until the next edge. An edge counts from
+  // the first one after the pin fell, since one at the same instant may
+  // sample it either way: pulse_resets notes the time first. One failure is
+  // reported for each reset.
+  bit      valid_watch         = 0;
+  int      valid_falls_offered = 0;
+  realtime fabric_pin_fell_at  = 0;
+  bit      valid_pin_low       = 0;
+  int      valid_reset_edge    = 0;
+  bit      valid_reset_failed  = 0;
+  bit      valid_edge_in_reset = 0;
+
+  function automatic string valids_high();
+    string names;
+    names = "";
+    if (axi_arvalid)
+      names = {names, " axi_arvalid"};
+    if (axi_awvalid)
+      names = {names, " axi_awvalid"};
+    if (axi_wvalid)
+      names = {names, " axi_wvalid"};
+    return names;
+  endfunction
+
+  always @(posedge fab_clk) begin
+    valid_edge_in_reset = 0;
+    if (fab_rst_n) begin
+      valid_pin_low = 0;
+    end else if ($realtime > fabric_pin_fell_at) begin
+      if (!valid_pin_low) begin
+        valid_pin_low      = 1;
+        valid_reset_edge   = 0;
+        valid_reset_failed = 0;
+      end
+      valid_edge_in_reset = valid_watch && !scan_mode;
+      if (valid_edge_in_reset && (axi_arvalid || axi_awvalid || axi_wvalid) && !valid_reset_failed) begin
+        fail($sformatf("AXI valid high with fab_rst_n low:%s at fabric edge %0d of the reset, the pin low for %0.3f ns",
+                       valids_high(), valid_reset_edge, $realtime - fabric_pin_fell_at));
+        valid_reset_failed = 1;
+      end
+      valid_reset_edge++;
+    end
+  end
+
+  always @(negedge fab_clk) begin
+    if (valid_edge_in_reset && (axi_arvalid || axi_awvalid || axi_wvalid) && !valid_reset_failed) begin
+      fail($sformatf("AXI valid raised with fab_rst_n low:%s after fabric edge %0d of the reset", valids_high(),
+                     valid_reset_edge - 1));
+      valid_reset_failed = 1;
+    end
+  end
+
+  // ==========================================================================
   // Register ring master
   // ==========================================================================
 
@@ -1666,9 +1858,14 @@
           core_rst_n = 1'b1;
         end
         if (fabric) begin
-          fab_rst_n = 1'b0;
-          #(4.0 * fabric_period);
-          fab_rst_n = 1'b1;
+          if (axi_arvalid || axi_awvalid || axi_wvalid)
+            valid_falls_offered++;
+          fabric_pin_fell_at = $realtime;
+          fab_rst_pin = 1'b0;
+          ->fab_rst_set;
+          #(fabric_pulse_cycles * fabric_period);
+          fab_rst_pin = 1'b1;
+          ->fab_rst_set;
           pixel_pause = 0;
           pixel_force = 1;
         end
@@ -1931,13 +2128,15 @@
     // ==========================================================================
 
     task automatic bring_up();
-      core_rst_n = 1'b0;
-      fab_rst_n  = 1'b0;
-      ring_rst_n = 1'b0;
+      core_rst_n  = 1'b0;
+      fab_rst_pin = 1'b0;
+      ->fab_rst_set;
+      ring_rst_n  = 1'b0;
       repeat (6) @(negedge ring_clk);
-      fab_rst_n  = 1'b1;
-      core_rst_n = 1'b1;
-      ring_rst_n = 1'b1;
+      fab_rst_pin = 1'b1;
+      ->fab_rst_set;
+      core_rst_n  = 1'b1;
+      ring_rst_n  = 1'b1;
       repeat (10) @(negedge ring_clk);
       anchor_next = $urandom_range(255);
       reads_forbidden = 1;
@@ -2039,6 +2238,295 @@
       if (gather_rate < 0.98)
         fail($sformatf("gather rate %0.3f beats per core cycle at a read latency of %0d core cycles", gather_rate,
                        SUPPORTED_LATENCY_CYCLES));
+      write_rates();
+    endtask
+
+    // ==========================================================================
+    // Write tracker
+    // ==========================================================================
+
+    // Canvas rate of one viewport of one-beat bursts: 16-byte rows, tiles of
+    // 8 rows and payloads of at most 64 bytes, so that only the writes bind
+    task automatic write_rate(int latency, int limit, output real rate);
+      tfe_viewport viewport;
+      bit          accepted;
+      longint      base;
+      longint      beats;
+      write_latency = latency;
+      write_limit   = limit;
+      prepare_viewport(TRACKER_RATE_TILES, 16, 8, 16, 64);
+      canvas_trace.delete();
+      gather_trace.delete();
+      base     = write_beats_total;
+      trace_on = 1;
+      start_viewport(viewport, accepted, 0);
+      beats = viewport.canvas_beats();
+      wait_viewport(viewport);
+      trace_on = 0;
+      rate = steady_rate(canvas_trace, base + beats / 10, base + beats * 9 / 10);
+      write_limit = 0;
+    endtask
+
+    // Beats per core cycle that a loop of places, each turning in its cycles, allows
+    function automatic real turn_rate(int places, int cycles);
+      real rate;
+      rate = real'(places) / real'(cycles) * core_period / fabric_period;
+      return rate < 1.0 ? rate : 1.0;
+    endfunction
+
+    // Each tile's completion against its last B, then the rates: full rate
+    // up to 140 ns, the completion entries' bound at 170 ns, and a NoC of 64
+    // writes that binds at 90 ns
+    task automatic write_rates();
+      int  latencies[$];
+      real rate;
+      real expected;
+      memory_latency = 24;
+      probe_viewport();
+
+      latencies = '{140, 170, 90, 70};
+      foreach (latencies[i]) begin
+        write_rate(latencies[i], 0, rate);
+        expected = turn_rate(WRITE_COMPLETIONS * 8, latencies[i] + COMPLETION_TURN_CYCLES);
+        if (turn_rate(WRITE_BURSTS, latencies[i] + TRACKER_TURN_CYCLES) < expected)
+          expected = turn_rate(WRITE_BURSTS, latencies[i] + TRACKER_TURN_CYCLES);
+        $display("canvas rate at a B latency of %0d ns: %0.4f beats per core cycle, %0.4f expected",
+                 latencies[i], rate, expected);
+        $display("FIGURE canvas_beats_per_cycle_b%0d %0.3f", latencies[i], rate);
+        if (rate < expected * (1.0 - WRITE_RATE_TOLERANCE) || rate > expected * (1.0 + WRITE_RATE_TOLERANCE))
+          fail($sformatf("canvas rate %0.4f beats per core cycle at a B latency of %0d ns, expected %0.4f within %0.1f%%",
+                         rate, latencies[i], expected, 100.0 * WRITE_RATE_TOLERANCE));
+        if (latencies[i] == 140 && rate < 0.9995)
+          fail($sformatf("canvas rate %0.3f beats per core cycle at a B latency of 140 ns, below 1.000", rate));
+      end
+
+      write_rate(90, NOC_WRITES, rate);
+      expected = turn_rate(NOC_WRITES + NOC_AW_ENTRIES, 90 + NOC_TURN_CYCLES);
+      $display("canvas rate with %0d writes in flight at 90 ns: %0.4f beats per core cycle, %0.4f expected",
+               NOC_WRITES, rate, expected);
+      $display("FIGURE canvas_beats_per_cycle_b90_noc64 %0.3f", rate);
+      if (rate < expected * (1.0 - WRITE_RATE_TOLERANCE) || rate > expected * (1.0 + WRITE_RATE_TOLERANCE))
+        fail($sformatf("canvas rate %0.4f beats per core cycle with %0d writes in flight at 90 ns, expected %0.4f within %0.1f%%",
+                       rate, NOC_WRITES, expected, 100.0 * WRITE_RATE_TOLERANCE));
+      write_latency = 6;
+    endtask
+
+    // Hold each B that completes a tile until DONE_COUNT, read once a count
+    // has had time to show, equals the tiles acknowledged. A tile reported
+    // before the B of its last burst, as by a B counted twice, reads one more.
+    task automatic probe_done(tfe_viewport viewport, int probes);
+      logic [31:0] done;
+      int          waited;
+      int          tile;
+      int          held;
+      held       = 0;
+      done_probe = 1;
+      while (held < probes && !viewport.complete() && done_probe) begin
+        waited = 0;
+        while (!done_probe_waiting && waited < 20000) begin
+          @(negedge fab_clk);
+          waited++;
+        end
+        if (done_probe_waiting) begin
+          tile = response_queue[0].numbers[0];
+          #(DONE_SHOW_NS);
+          ring_read(REG_DONE_COUNT, done);
+          if (done != 32'(viewport.tiles_acknowledged))
+            fail($sformatf("DONE_COUNT %0d with %0d tiles acknowledged, the B of tile %0d's last burst held",
+                           done, viewport.tiles_acknowledged, tile));
+          done_probe_passed  = response_queue[0];
+          done_probe_waiting = 0;
+          held++;
+        end else begin
+          fail("done probe: no B of a tile's last burst came to be held");
+          done_probe = 0;
+        end
+      end
+      done_probe         = 0;
+      done_probe_waiting = 0;
+    endtask
+
+    // Every tile of a viewport probed with the tracker full at 170 ns
+    task automatic probe_viewport();
+      tfe_viewport viewport;
+      bit          accepted;
+      write_latency = 170;
+      prepare_viewport(16, 16, 8, 8, 64);
+      start_viewport(viewport, accepted, 0);
+      probe_done(viewport, viewport.tile_count);
+      wait_viewport(viewport);
+      write_latency = 6;
+    endtask
+
+    // A reset of the core, the fabric or both at their minimum length while
+    // the tracker holds its 128 bursts and 16 completions at a B latency of
+    // 170 ns. The done probe holds a tile's last B until the port has
+    // settled, so that the port shows what the tracker holds, then passes it.
+    // The pin falls a quarter cycle before the edge that takes that B, plus
+    // a step of -4 to 3 fabric cycles, so that the flush meets the
+    // completion at each step of its path. The next viewport's registers are
+    // written before the reset.
+    task automatic tracker_reset(bit core, bit fabric, int step);
+      tfe_viewport viewport;
+      tfe_viewport next;
+      bit          accepted;
+      int          waited;
+      int          quiet;
+      int          tries;
+      int          unanswered;
+      int          reserved;
+      int          kept;
+      longint      base;
+      realtime     pin_fall;
+      realtime     pin_rise;
+      realtime     crossing;
+      realtime     drain;
+      realtime     start_from;
+      logic [31:0] status;
+      logic [31:0] done;
+      write_latency = 170;
+      prepare_viewport(48, 16, 8, 16, 64);
+      start_viewport(viewport, accepted, 0);
+      prepare_viewport(16, 16, 8, 8, 64);
+      wait_ring_idle();
+      ack_times.delete();
+      ack_times_on = 1;
+      waited = 0;
+      while (burst_queue.size() + response_queue.size() < WRITE_BURSTS - 8 && waited < 20000) begin
+        @(negedge fab_clk);
+        waited++;
+      end
+
+      // A dozen tiles into the steady stream
+      base = write_responses_total;
+      while (write_responses_total < base + 96 && waited < 20000) begin
+        @(negedge fab_clk);
+        waited++;
+      end
+
+      // A tile's last B held until the port is quiet, then passed for the
+      // next one until both the places and the entries are full
+      done_probe = 1;
+      tries      = 0;
+      do begin
+        if (tries > 0) begin
+          done_probe_passed  = response_queue[0];
+          done_probe_waiting = 0;
+        end
+        tries++;
+        waited = 0;
+        quiet  = 0;
+        while (quiet < 8 && waited < 2000) begin
+          @(negedge fab_clk);
+          waited++;
+          quiet = done_probe_waiting && !axi_awvalid && !axi_wvalid && burst_queue.size() == 0
+                  && data_queue.size() == 0 ? quiet + 1 : 0;
+        end
+        unanswered = response_queue.size();
+        reserved   = 0;
+        for (int n = 0; n < viewport.tile_count; n++)
+          if (viewport.last_pixel_index.exists(n) && viewport.last_pixel_index[n] == 16 * 7
+              && !(viewport.beats_acknowledged.exists(n) && viewport.beats_acknowledged[n] == 8))
+            reserved++;
+      end while (quiet == 8 && (unanswered != WRITE_BURSTS || reserved != WRITE_COMPLETIONS) && tries < 16);
+      $display("tracker reset (core %0d, fabric %0d), step %0d: %0d bursts and %0d tiles unanswered",
+               core, fabric, step, unanswered, reserved);
+      if (quiet < 8 || unanswered != WRITE_BURSTS || reserved != WRITE_COMPLETIONS)
+        fail($sformatf("tracker not full at the reset: %0d bursts and %0d tiles unanswered", unanswered, reserved));
+
+      // The held B passes and the pin falls, in either order
+      @(posedge fab_clk);
+      #(0.25);
+      fork
+        begin
+          if (step < 0)
+            #(-step * fabric_period);
+          if (response_queue.size() > 0)
+            done_probe_passed = response_queue[0];
+          done_probe = 0;
+          done_probe_waiting = 0;
+        end
+        begin
+          #(0.5 + (step > 0 ? step : 0) * fabric_period);
+          pin_fall = $realtime;
+          pulse_resets(core, fabric, 0);
+        end
+      join
+      pin_rise = $realtime;
+      ack_times_on = 0;
+
+      // Drain of every R beat and B owed
+      waited = 0;
+      while ((read_queue.size() > 0 || r_holding || response_queue.size() > 0 || b_holding || burst_queue.size() > 0
+              || data_queue.size() > 0 || axi_awvalid || axi_wvalid) && waited < 3000) begin
+        @(negedge fab_clk);
+        waited++;
+      end
+      // The request reaches the fabric within three core and three fabric cycles
+      crossing = 3.0 * core_period + 3.0 * fabric_period;
+      drain    = last_b_taken_at > pin_fall + crossing ? last_b_taken_at - pin_fall - crossing : 0.0;
+      if (!fabric)
+        $display("tracker reset: last B taken %0.1f ns after the pin fell, %0.1f ns after the request reached the fabric",
+                 drain + crossing, drain);
+      if (drain > WRITE_DRAIN_NS)
+        fail($sformatf("last write response owed at the reset taken %0.1f ns after the flush request reached the fabric, bound %0.1f ns",
+                       drain, WRITE_DRAIN_NS));
+      if (waited >= 3000)
+        fail("write port still busy 3000 fabric cycles after a reset with a full tracker");
+      check_write_port_settled("after a reset with a full tracker");
+
+      if (core && !fabric) begin
+        // A start 100 ns after the later of the pin rising and the last response is accepted
+        ring_read(REG_STATUS, status);
+        if (!status[STATUS_ABORTED])
+          fail($sformatf("ABORTED not set by a core reset with a full tracker (status %h)", status));
+        start_from = pin_rise;
+        if (last_b_taken_at > start_from)
+          start_from = last_b_taken_at;
+        if (last_r_taken_at > start_from)
+          start_from = last_r_taken_at;
+        start_from += START_AFTER_DRAIN_NS;
+        foreach (viewports[v])
+          if (viewports[v].aborted)
+            viewports[v].closed = 1;
+        abort_window    = 0;
+        reads_forbidden = 1;
+        if ($realtime < start_from)
+          #(start_from - $realtime);
+        else
+          fail($sformatf("start after a core reset posted %0.1f ns late", $realtime - start_from));
+      end else begin
+        recover(core, fabric, 0, 1);
+
+        // DONE_COUNT keeps the tiles completed before a fabric reset, and no more
+        if (!core) begin
+          ring_read(REG_DONE_COUNT, done);
+          kept = 0;
+          foreach (ack_times[i])
+            if (ack_times[i] < pin_fall - FABRIC_KEEP_NS)
+              kept++;
+          $display("tracker reset: DONE_COUNT %0d after the fabric reset, %0d tiles acknowledged, %0d of them %0.1f ns before the pin fell",
+                   done, viewport.tiles_acknowledged, kept, FABRIC_KEEP_NS);
+          if (done > 32'(viewport.tiles_acknowledged) || done < 32'(kept))
+            fail($sformatf("DONE_COUNT %0d after a fabric reset, %0d tiles acknowledged, %0d of them %0.1f ns before the pin fell",
+                           done, viewport.tiles_acknowledged, kept, FABRIC_KEEP_NS));
+        end
+      end
+
+      // The next viewport against the model, its first tile probed
+      start_viewport(next, accepted, 0);
+      probe_done(next, 1);
+      wait_viewport(next);
+      write_latency = 6;
+    endtask
+
+    task automatic tracker_resets(bit core, bit fabric);
+      int saved_pay_ready;
+      saved_pay_ready = pay_ready_pct;
+      pay_ready_pct   = 100;
+      for (int step = -4; step < 4; step++)
+        tracker_reset(core, fabric, step);
+      pay_ready_pct = saved_pay_ready;
     endtask
 
     // Beats per core cycle between two beat counts
@@ -2580,6 +3068,297 @@
       recover(1, 0, 0, 0);
     endtask
 
+    // ==========================================================================
+    // Starts around a fabric reset
+    // ==========================================================================
+
+    // One small job started against a fabric reset of low_ns, its CONTROL
+    // write taken at ring_in offset ns after the pin falls, or after it rises
+    // with at_rise set (a negative offset before). The previous job of the
+    // kind is complete first. The job must run to its end or end with
+    // ABORTED within the bound, and no start is refused.
+    task automatic start_near_fabric_reset(bit table_load, real low_ns, real offset, bit at_rise);
+      tfe_viewport viewport;
+      bit          accepted;
+      bit          ended;
+      string       kind;
+      string       side;
+      string       end_bit;
+      string       name;
+      realtime     planned_at;
+      realtime     taken_at;
+      realtime     fall_at;
+      realtime     deadline;
+      int          control_tag;
+      int          cycles_ahead;
+      int          sizes[$];
+      logic [39:0] table_address;
+      logic [31:0] status;
+      logic [31:0] done;
+      logic [31:0] count;
+
+      // A conditional of two literals takes the longer one's width, so the words are set apart
+      kind    = "viewport";
+      end_bit = "CANVAS_COMPLETE";
+      side    = "after";
+      if (table_load) begin
+        kind    = "table";
+        end_bit = "TABLE_DONE";
+      end
+      if (offset < 0.0)
+        side = "before";
+      name = $sformatf("%s start taken at ring_in %0.1f ns %s fab_rst_n %s (low %0.1f ns)", kind,
+                       offset < 0.0 ? -offset : offset, side, at_rise ? "rose" : "fell", low_ns);
+
+      // The previous job complete
+      ring_read(REG_STATUS, status);
+      if (table_load && !status[STATUS_TABLE_DONE])
+        load_random_table(SWEEP_TABLE_FIRST, SWEEP_TABLE_SIZES, 1, 64);
+      if (!table_load && !status[STATUS_CANVAS_COMPLETE])
+        run_viewport(random_range(1, 2), 16, 1, 2, 64);
+
+      // Eight sizes, or one or two tiles of one canvas beat
+      if (table_load) begin
+        for (int i = 0; i < SWEEP_TABLE_SIZES; i++)
+          sizes.push_back(random_range(1, 64));
+        table_address = place_sizes(sizes);
+        write_table_registers(table_address, SWEEP_TABLE_FIRST, SWEEP_TABLE_SIZES, $urandom);
+        table_watch_first = table_address[39:4];
+        table_watch_beats = (SWEEP_TABLE_SIZES + 3) / 4;
+      end else begin
+        prepare_viewport(random_range(1, 2), 16, 1, 2, 64);
+      end
+      wait_ring_idle();
+
+      // With the ring idle, the STATUS clear and the CONTROL write that the
+      // start tasks post 1 ns after a falling edge of ring_clk go out at the
+      // next two falling edges, so the write is taken 2.5 ring cycles on. The
+      // start is posted whole ring cycles later where the pin must fall first.
+      @(negedge ring_clk);
+      #(1.0);
+      planned_at   = $realtime + 2.5 * ring_period - 1.0;
+      fall_at      = planned_at - offset - (at_rise ? low_ns : 0.0);
+      cycles_ahead = 0;
+      while (fall_at < $realtime) begin
+        planned_at += ring_period;
+        fall_at    += ring_period;
+        cycles_ahead++;
+      end
+      taken_at = 0;
+      fork
+        begin
+          #(fall_at - $realtime);
+          fabric_pulse_cycles = low_ns / fabric_period;
+          pulse_resets(0, 1, 0);
+          fabric_pulse_cycles = 4.0;
+        end
+        begin
+          #(cycles_ahead * ring_period);
+          control_tag       = ring_tag_next + 1;
+          table_watch_reads = 0;
+          if (table_load)
+            start_table(accepted, 1);
+          else
+            start_viewport(viewport, accepted, 1);
+        end
+        begin
+          #(cycles_ahead * ring_period + 0.5);
+          while (ring_accepted_tag != control_tag)
+            @(ring_accept_event);
+          taken_at = $realtime + ring_period / 2.0;
+        end
+      join
+      if (taken_at < planned_at - 0.01 || taken_at > planned_at + 0.01)
+        fail($sformatf("%s: CONTROL taken at %t, planned for %t", name, taken_at, planned_at));
+      if (!accepted) begin
+        fail($sformatf("%s: refused", name));
+        abort_window = 0;
+        return;
+      end
+
+      // Its end or ABORTED, polled up to the bound
+      deadline = (taken_at > fall_at + low_ns ? taken_at : fall_at + low_ns) + RESET_START_BOUND_NS;
+      do begin
+        repeat (4) @(negedge ring_clk);
+        ring_read(REG_STATUS, status);
+        ended = status[STATUS_ABORTED] || status[table_load ? STATUS_TABLE_DONE : STATUS_CANVAS_COMPLETE];
+      end while (!ended && $realtime < deadline);
+
+      if (!ended) begin
+        fail($sformatf("%s: neither %s nor ABORTED %0.0f ns after the later of the start and the pin rising (status %h)",
+                       name, end_bit, RESET_START_BOUND_NS, status));
+
+        // Only a core reset ends a job that hangs
+        pulse_resets(1, 0, 0);
+        recover(1, 0, 0, 0);
+        if (table_load)
+          for (int i = 0; i < SWEEP_TABLE_SIZES; i++)
+            stored_valid[SWEEP_TABLE_FIRST + i] = 0;
+      end else if (status[STATUS_ABORTED]) begin
+        if (status[table_load ? STATUS_TABLE_DONE : STATUS_CANVAS_COMPLETE])
+          fail($sformatf("%s: ended with both %s and ABORTED (status %h)", name, end_bit, status));
+        if (table_load) begin
+          for (int i = 0; i < SWEEP_TABLE_SIZES; i++)
+            stored_valid[SWEEP_TABLE_FIRST + i] = 0;
+        end else begin
+          viewport.aborted = 1;
+        end
+        recover(0, 1, 0, 1);
+
+        // A viewport aborted before its header was read has no tile count
+        if (!table_load && !viewport.header_seen) begin
+          ring_read(REG_DONE_COUNT, done);
+          ring_read(REG_TILE_COUNT, count);
+          if (count != 32'h0 || done != 32'h0)
+            fail($sformatf("%s: ABORTED before its header was read, TILE_COUNT %0d and DONE_COUNT %0d", name, count,
+                           done));
+        end
+      end else if (table_load) begin
+        wait_table();
+        if (table_watch_reads != table_watch_beats)
+          fail($sformatf("%s: TABLE_DONE with %0d reads of the table's %0d beats", name, table_watch_reads,
+                         table_watch_beats));
+        foreach (sizes[i]) begin
+          stored_size[SWEEP_TABLE_FIRST + i]  = sizes[i];
+          stored_valid[SWEEP_TABLE_FIRST + i] = 1;
+        end
+        abort_window    = 0;
+        reads_forbidden = 1;
+        check_loaded_offsets(name);
+      end else begin
+        wait_viewport(viewport);
+        abort_window    = 0;
+        reads_forbidden = 1;
+      end
+    endtask
+
+    // A viewport of the first two tiles that the sweep's table load wrote,
+    // against the model's offsets
+    task automatic check_loaded_offsets(string name);
+      tfe_viewport viewport;
+      bit          accepted;
+      bit          saved_valid[1024];
+      int          errors_before;
+      saved_valid = stored_valid;
+      foreach (stored_valid[i])
+        stored_valid[i] = i >= SWEEP_TABLE_FIRST && i < SWEEP_TABLE_FIRST + SWEEP_TABLE_SIZES;
+      prepare_viewport(2, 16, 1, 2, 0, 1);
+      stored_valid  = saved_valid;
+      errors_before = errors;
+      start_viewport(viewport, accepted, 0);
+      wait_viewport(viewport);
+      if (errors != errors_before)
+        fail($sformatf("%s: the viewport after the load does not match its offsets", name));
+    endtask
+
+    // ==========================================================================
+    // Fabric resets at idle and with the AXI channels held
+    // ==========================================================================
+
+    // A table load and a viewport complete, then fabric resets of the
+    // minimum length and longer with nothing running: the done bits and
+    // both counts stay as they were
+    task automatic idle_fabric_resets();
+      real         lows[$];
+      int          tiles;
+      logic [31:0] status;
+      logic [31:0] done;
+      logic [31:0] count;
+      load_random_table(SWEEP_TABLE_FIRST, SWEEP_TABLE_SIZES, 1, 64);
+      tiles = random_range(1, 30);
+      run_viewport(tiles, 16, 2, 8, 64);
+      ring_read(REG_STATUS, status);
+      if (status != 32'h0C)
+        fail($sformatf("status %h after a table load and a viewport, expected 0c", status));
+
+      lows = '{4.0, 4.7, 9.0, 40.0, 150.0};
+      foreach (lows[i]) begin
+        @(posedge fab_clk);
+        #(0.1 + 0.2 * i);
+        fabric_pulse_cycles = lows[i] / fabric_period;
+        pulse_resets(0, 1, 0);
+        fabric_pulse_cycles = 4.0;
+        abort_window = 0;
+
+        // The fabric leaves reset within 16 ns, and the counts follow within 200 ns
+        repeat (24) @(negedge ring_clk);
+        ring_read(REG_STATUS, status);
+        ring_read(REG_DONE_COUNT, done);
+        ring_read(REG_TILE_COUNT, count);
+        if (status != 32'h0C || done != 32'(tiles) || count != 32'(tiles))
+          fail($sformatf("fabric reset of %0.1f ns with nothing running: status %h, DONE_COUNT %0d, TILE_COUNT %0d, expected 0c and %0d tiles",
+                         lows[i], status, done, count, tiles));
+      end
+    endtask
+
+    // The NoC holds axi_arready, axi_awready and axi_wready low in a
+    // viewport until an AR and an AW or W beat are offered, then fab_rst_n
+    // falls phase ns after a rising edge of fab_clk. The monitor of the
+    // valids checks every edge of the reset.
+    task automatic offered_fabric_reset(real phase, output bit offered);
+      tfe_viewport viewport;
+      bit          accepted;
+      int          waited;
+      int          saved_ar_ready;
+      int          saved_aw_ready;
+      int          saved_w_ready;
+      saved_ar_ready = ar_ready_pct;
+      saved_aw_ready = aw_ready_pct;
+      saved_w_ready  = w_ready_pct;
+      prepare_viewport(32, 32, 8, 8, 64);
+      start_viewport(viewport, accepted, 0);
+      wait_write_beats(16);
+      ar_ready_pct = 0;
+      aw_ready_pct = 0;
+      w_ready_pct  = 0;
+      waited = 0;
+      while (!(axi_arvalid && (axi_awvalid || axi_wvalid)) && waited < 2000) begin
+        @(negedge fab_clk);
+        waited++;
+      end
+      @(posedge fab_clk);
+      #(phase);
+      $display("fabric reset %0.1f ns after an edge of fab_clk with%s offered", phase, valids_high());
+      offered = axi_arvalid && (axi_awvalid || axi_wvalid);
+      pulse_resets(0, 1, 0);
+      ar_ready_pct = saved_ar_ready;
+      aw_ready_pct = saved_aw_ready;
+      w_ready_pct  = saved_w_ready;
+      recover(0, 1, 0, 1);
+    endtask
+
+    task automatic offered_fabric_resets();
+      bit offered;
+      int cases;
+      cases = 0;
+      for (int step = 0; step < 5; step++) begin
+        offered_fabric_reset(0.1 + 0.2 * step, offered);
+        cases += offered;
+      end
+      if (cases == 0)
+        fail("no fabric reset fell with an AR and an AW or W beat offered");
+    endtask
+
+    // Starts of one kind swept across the fall and then the rise of a fabric reset
+    task automatic sweep_starts(bit table_load);
+      int saved_ring_in;
+      int saved_ring_out;
+      int saved_passthrough;
+      saved_ring_in     = ring_in_pct;
+      saved_ring_out    = ring_out_pct;
+      saved_passthrough = passthrough_pct;
+      ring_in_pct       = 100;
+      ring_out_pct      = 100;
+      passthrough_pct   = 0;
+      for (real offset = SWEEP_FALL_FIRST_NS; offset < SWEEP_FALL_LAST_NS + 0.01; offset += SWEEP_STEP_NS)
+        start_near_fabric_reset(table_load, SWEEP_LOW_NS, offset, 0);
+      for (real offset = SWEEP_RISE_FIRST_NS; offset < SWEEP_RISE_LAST_NS + 0.01; offset += SWEEP_STEP_NS)
+        start_near_fabric_reset(table_load, SWEEP_LOW_NS, offset, 1);
+      ring_in_pct     = saved_ring_in;
+      ring_out_pct    = saved_ring_out;
+      passthrough_pct = saved_passthrough;
+    endtask
+
     task automatic test_reset_core();
       load_random_table(0, 512, 1, 600);
       pay_ready_pct = 80;
@@ -2618,6 +3397,9 @@
 
       // A core reset while idle starts nothing and aborts nothing
       idle_reset(1, 0, 0);
+
+      // Resets with the write tracker full
+      tracker_resets(1, 0);
     endtask
 
     task automatic reset_in_table_load(bit core, bit fabric);
@@ -2640,6 +3422,7 @@
     task automatic test_reset_fabric();
       tfe_viewport viewport;
       bit          accepted;
+      valid_watch = 1;
       load_random_table(0, 512, 1, 3000);
 
       // One error of each kind leaves both error toggles set, which the reset then clears
@@ -2673,6 +3456,17 @@
         fail("no fabric reset hit a payload in progress");
       first_access_after(0, 1, 0);
       run_viewport(128, 32, 2, 8);
+
+      // Resets with the write tracker full
+      tracker_resets(0, 1);
+
+      // Fabric resets at idle and with the AXI channels held
+      idle_fabric_resets();
+      offered_fabric_resets();
+      $display("fabric resets that fell with an AXI valid high: %0d", valid_falls_offered);
+
+      // Viewport starts met by a fabric reset
+      sweep_starts(0);
     endtask
 
     task automatic test_reset_ring();
@@ -2749,6 +3543,7 @@
     endtask
 
     task automatic test_reset_all();
+      valid_watch = 1;
       load_random_table(0, 512, 1, 600);
       pay_ready_pct = 80;
       reset_in_viewport(1, 1, 1, 2, random_range(0, 400));
@@ -2757,6 +3552,13 @@
       first_access_after(1, 1, 1);
       run_viewport(128, 32, 2, 8);
       test_modes();
+
+      // Both resets together with the write tracker full
+      tracker_resets(1, 1);
+
+      // Table starts met by a fabric reset
+      sweep_starts(1);
+      $display("fabric resets that fell with an AXI valid high: %0d", valid_falls_offered);
     endtask
 
     // ==========================================================================
@@ -2900,15 +3702,18 @@
           viewports[v].aborted = 1;
           viewports[v].closed  = 1;
         end
-      core_rst_n = 1'b0;
-      fab_rst_n  = 1'b0;
-      ring_rst_n = 1'b0;
+      fabric_pin_fell_at = $realtime;
+      core_rst_n  = 1'b0;
+      fab_rst_pin = 1'b0;
+      ->fab_rst_set;
+      ring_rst_n  = 1'b0;
       repeat (2) @(negedge ring_clk);
       scan_hold = 0;
       repeat (6) @(negedge ring_clk);
-      core_rst_n = 1'b1;
-      fab_rst_n  = 1'b1;
-      ring_rst_n = 1'b1;
+      core_rst_n  = 1'b1;
+      fab_rst_pin = 1'b1;
+      ->fab_rst_set;
+      ring_rst_n  = 1'b1;
       repeat (10) @(negedge ring_clk);
       abort_window    = 0;
       reads_forbidden = 1;
