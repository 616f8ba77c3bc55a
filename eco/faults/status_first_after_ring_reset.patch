deliberate test bug: a STATUS read taken by the node in the first cycle
that ring_in_ready is high after a ring reset is passed on unanswered, as
if the node did not own it.
--- a/build/eco/source/rtl/tfe_ring_node.sv
+++ b/build/eco/source/rtl/tfe_ring_node.sv
@@ -313,9 +313,19 @@
     end
   end
 
+  logic first_q;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      first_q <= 1'b1;
+    end else if (advance || in_ready_q && !accept) begin
+      first_q <= 1'b0;
+    end
+  end
+
   always_comb begin
     out_next = head_q;
-    if (ours) begin
+    if (ours && !(first_q && !head_q.write && offset == REG_STATUS)) begin
       out_next.resp = 1'b1;
       if (!head_q.write) begin
         out_next.data = read_data;
