--- a/rtl/tfe.sv
+++ b/rtl/tfe.sv
@@ -435,6 +435,7 @@
   logic         rr_room;
   logic [127:0] rr_wdata;
   logic         read_error_toggle;
+  logic         ar_valid;
 
   tfe_flop_fifo #(.WIDTH(40), .DEPTH(8)) u_ar_fifo (
     .wr_clk   (core_gclk),
@@ -480,7 +481,7 @@
     .rr_push           (rr_push),
     .rr_room           (rr_room),
     .rr_data           (rr_wdata),
-    .axi_arvalid       (axi_arvalid),
+    .axi_arvalid       (ar_valid),
     .axi_arready       (axi_arready),
     .axi_araddr        (axi_araddr),
     .axi_arlen         (axi_arlen),
@@ -642,6 +643,8 @@
   logic [9:0] done_wslot;
   logic       done_werror;
   logic       write_error_toggle;
+  logic       aw_valid;
+  logic       w_valid;
 
   tfe_axi_write u_axi_write (
     .test_enable        (scan_en),
@@ -659,11 +662,11 @@
     .done_room          (done_room),
     .done_slot          (done_wslot),
     .done_error         (done_werror),
-    .axi_awvalid        (axi_awvalid),
+    .axi_awvalid        (aw_valid),
     .axi_awready        (axi_awready),
     .axi_awaddr         (axi_awaddr),
     .axi_awlen          (axi_awlen),
-    .axi_wvalid         (axi_wvalid),
+    .axi_wvalid         (w_valid),
     .axi_wready         (axi_wready),
     .axi_wdata          (axi_wdata),
     .axi_wlast          (axi_wlast),
@@ -697,6 +700,17 @@
   assign done_valid = ~done_empty;
 
   // --------------------------------------------------------------------------
+  // AXI valids in reset
+  // --------------------------------------------------------------------------
+
+  // AXI4 wants the master's valids low at every edge while ARESETn is low,
+  // and the synchronized reset clears their flops only three edges after
+  // the pin falls, so the pin gates them as well.
+  assign axi_arvalid = ar_valid & fab_rst_n;
+  assign axi_awvalid = aw_valid & fab_rst_n;
+  assign axi_wvalid  = w_valid & fab_rst_n;
+
+  // --------------------------------------------------------------------------
   // Scoreboard
   // --------------------------------------------------------------------------
 
@@ -706,6 +720,7 @@
     .rst               (core_rst),
     .abort             (abort),
     .table_busy        (table_busy),
+    .start_table       (start_table),
     .start_viewport    (start_viewport),
     .tile_count        (tile_count),
     .tile_count_valid  (tile_count_valid),
--- a/rtl/tfe_axi_write.sv
+++ b/rtl/tfe_axi_write.sv
@@ -40,8 +40,8 @@
   // Bursts in flight are bounded by the response tracker, and tile
   // completions awaiting their response or the completion FIFO by the
   // completion queue.
-  localparam int OUTSTANDING = 64;
-  localparam int COMPLETIONS = 8;
+  localparam int OUTSTANDING = 128;
+  localparam int COMPLETIONS = 16;
 
   logic [35:0] burst_address;
   logic [2:0]  burst_length;
@@ -53,8 +53,8 @@
 
   logic       issue;
   logic       response;
-  logic [6:0] owed;
-  logic [3:0] reserved;
+  logic [7:0] owed;
+  logic [4:0] reserved;
   logic [1:0] address_valid;
   logic [3:0] beats_left;
   logic       burst_done;
@@ -63,10 +63,9 @@
   // last beat, so bursts follow each other without a gap.
   assign burst_done = (beats_left == '0) | (fetch & (beats_left == 4'd1));
   assign issue      = !burst_empty & !core_flush & burst_done & !address_valid[1]
-                    & (owed != 7'(OUTSTANDING)) & (!burst_tile_last | (reserved != 4'(COMPLETIONS)));
+                    & (owed != 8'(OUTSTANDING)) & (!burst_tile_last | (reserved != 5'(COMPLETIONS)));
 
   assign burst_pop = issue;
-  assign response  = axi_bvalid & axi_bready & (owed != '0);
 
   // ==========================================================================
   // AW skid
@@ -238,15 +237,40 @@
   // Responses
   // ==========================================================================
 
+  // The accepted response and its error bit land in flops beside their
+  // pins, and the count, the mark read and the completion queue work from
+  // them, so that axi_bvalid meets one gate before a flop. The tracker loop
+  // gains one cycle. A response is taken only while a burst is owed that
+  // the registered one does not already answer, as before.
+  logic expecting;
+  logic accepted_q;
+  logic accepted_error_q;
+
+  assign expecting = (owed != '0) & !(accepted_q & (owed == 8'd1));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      accepted_q <= 1'b0;
+    end else begin
+      accepted_q <= axi_bvalid & axi_bready & expecting;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    accepted_error_q <= axi_bresp[1];
+  end
+
+  assign response = accepted_q;
+
   // One bit per burst in flight, in issue order, marks a tile's last burst.
   logic [OUTSTANDING-1:0] last_marks;
-  logic [5:0]             mark_write;
-  logic [5:0]             mark_read;
+  logic [6:0]             mark_write;
+  logic [6:0]             mark_read;
   logic                   response_last;
   logic                   response_error;
 
   assign response_last  = response & last_marks[mark_read];
-  assign response_error = axi_bresp[1];
+  assign response_error = accepted_error_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -257,12 +281,12 @@
       write_error_toggle <= 1'b0;
     end else begin
       axi_bready <= 1'b1;
-      owed       <= owed + 7'(issue) - 7'(response);
+      owed       <= owed + 8'(issue) - 8'(response);
       if (issue) begin
-        mark_write <= mark_write + 6'd1;
+        mark_write <= mark_write + 7'd1;
       end
       if (response) begin
-        mark_read <= mark_read + 6'd1;
+        mark_read <= mark_read + 7'd1;
       end
       if (response & response_error) begin
         write_error_toggle <= !write_error_toggle;
@@ -287,10 +311,10 @@
   // response ever waits. While the core is flushing, completions are dropped.
   logic [COMPLETIONS-1:0][9:0] completion_slot;  // packed, as address_entry
   logic       completion_error [COMPLETIONS];
-  logic [2:0] reserve_pointer;
-  logic [2:0] answer_pointer;
-  logic [2:0] push_pointer;
-  logic [3:0] answered;
+  logic [3:0] reserve_pointer;
+  logic [3:0] answer_pointer;
+  logic [3:0] push_pointer;
+  logic [4:0] answered;
 
   assign done_push  = (answered != '0) & done_room & !core_flush;
   assign done_slot  = completion_slot[push_pointer];
@@ -305,16 +329,16 @@
       answered        <= '0;
     end else begin
       if (issue & burst_tile_last) begin
-        reserve_pointer <= reserve_pointer + 3'd1;
+        reserve_pointer <= reserve_pointer + 4'd1;
       end
       if (response_last) begin
-        answer_pointer <= answer_pointer + 3'd1;
+        answer_pointer <= answer_pointer + 4'd1;
       end
       if (done_push) begin
-        push_pointer <= push_pointer + 3'd1;
+        push_pointer <= push_pointer + 4'd1;
       end
-      reserved <= reserved + 4'(issue & burst_tile_last) - 4'(done_push);
-      answered <= answered + 4'(response_last) - 4'(done_push);
+      reserved <= reserved + 5'(issue & burst_tile_last) - 5'(done_push);
+      answered <= answered + 5'(response_last) - 5'(done_push);
     end
   end
 
@@ -324,7 +348,7 @@
 
     tfe_clock_gate u_load_gate (
       .clk         (clk),
-      .enable      (issue & burst_tile_last & (reserve_pointer == 3'(i))),
+      .enable      (issue & burst_tile_last & (reserve_pointer == 4'(i))),
       .test_enable (test_enable),
       .gated_clk   (slot_clk)
     );
--- a/rtl/tfe_offset_table.sv
+++ b/rtl/tfe_offset_table.sv
@@ -93,13 +93,22 @@
 
   always_ff @(posedge clk) begin
     if (rst | abort) begin
-      loading    <= 1'b0;
-      table_done <= 1'b0;
+      loading <= 1'b0;
     end else if (start) begin
-      loading    <= cfg_table_count != '0;
-      table_done <= cfg_table_count == '0;
+      loading <= cfg_table_count != '0;
     end else if (load_end) begin
-      loading    <= 1'b0;
+      loading <= 1'b0;
+    end
+  end
+
+  // A start during the fabric's abort is accepted and aborted at once, so
+  // it clears TABLE_DONE. The abort alone leaves the bit as it was.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      table_done <= 1'b0;
+    end else if (start_table) begin
+      table_done <= start & (cfg_table_count == '0);
+    end else if (load_end & !abort) begin
       table_done <= 1'b1;
     end
   end
--- a/rtl/tfe_parser.sv
+++ b/rtl/tfe_parser.sv
@@ -135,27 +135,29 @@
 
   always_ff @(posedge clk) begin
     if (rst | abort) begin
-      active           <= 1'b0;
-      header_wait      <= 1'b0;
-      tile_count_valid <= 1'b0;
+      active      <= 1'b0;
+      header_wait <= 1'b0;
     end else if (start) begin
-      active           <= 1'b1;
-      header_wait      <= 1'b1;
-      tile_count_valid <= 1'b0;
+      active      <= 1'b1;
+      header_wait <= 1'b1;
     end else if (header_in) begin
-      active           <= header_count != '0;
-      header_wait      <= 1'b0;
-      tile_count_valid <= 1'b1;
+      active      <= header_count != '0;
+      header_wait <= 1'b0;
     end else if (emit & (entries_left == 11'd1)) begin
-      active           <= 1'b0;
+      active      <= 1'b0;
     end
   end
 
+  // A start that meets the fabric's abort is accepted and aborted at once,
+  // so it clears the counts like any other start. The abort itself leaves
+  // them, since only a core reset clears the completion status.
   always_ff @(posedge clk) begin
-    if (rst | start) begin
-      tile_count <= '0;
-    end else if (header_in) begin
-      tile_count <= header_count;
+    if (rst | start_viewport) begin
+      tile_count       <= '0;
+      tile_count_valid <= 1'b0;
+    end else if (header_in & !abort) begin
+      tile_count       <= header_count;
+      tile_count_valid <= 1'b1;
     end
   end
 
--- a/rtl/tfe_scoreboard.sv
+++ b/rtl/tfe_scoreboard.sv
@@ -8,6 +8,7 @@
   input  logic        rst,
   input  logic        abort,
   input  logic        table_busy,
+  input  logic        start_table,
   input  logic        start_viewport,
   input  logic [10:0] tile_count,
   input  logic        tile_count_valid,
@@ -114,8 +115,8 @@
       aborting      <= 1'b0;
       event_aborted <= 1'b0;
     end else begin
-      event_aborted <= abort & table_busy;
-      if (start_viewport) begin
+      event_aborted <= abort & (table_busy | start_table | start_viewport);
+      if (start_viewport & !abort) begin
         viewport_busy <= 1'b1;
         aborting      <= 1'b0;
       end else if (viewport_busy) begin
