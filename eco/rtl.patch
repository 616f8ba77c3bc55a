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
