--- a/rtl/gpd_regs_core.sv
+++ b/rtl/gpd_regs_core.sv
@@ -118,7 +118,13 @@
   // Counters
   // No reset term in the copy enable: these registers have no reset, and a core reset
   // asserted next to the copy edge would otherwise copy some bits and not others.
-  assign snapshot_copy = !ahb_reset_seen && snapshot_request_seen && !snapshot_ack;
+  logic snapshot_request_late;
+
+  always_ff @(posedge gated_clk)
+    snapshot_request_late <= snapshot_request_seen;
+
+  assign snapshot_copy = !ahb_reset_seen && snapshot_request_seen && (!snapshot_clear || snapshot_request_late)
+                         && !snapshot_ack;
 
   // A clearing snapshot restarts every counter at the copy edge from that edge's own event,
   // so that no event is lost or counted twice between two intervals.
@@ -182,7 +188,7 @@
       snapshot_ack <= 1'b0;
     end else if (ahb_reset_seen) begin
       snapshot_ack <= 1'b0;
-    end else if (snapshot_request_seen && !snapshot_ack) begin
+    end else if (snapshot_request_seen && !snapshot_ack && (!snapshot_clear || snapshot_request_late)) begin
       snapshot_ack <= 1'b1;
     end else if (!snapshot_request_seen) begin
       snapshot_ack <= 1'b0;
