--- a/rtl/gpd_regs_core.sv
+++ b/rtl/gpd_regs_core.sv
@@ -174,12 +174,17 @@
   end
 
   // Snapshot
+  logic snapshot_request_late;
+
+  always_ff @(posedge gated_clk)
+    snapshot_request_late <= snapshot_request_seen;
+
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
       snapshot_ack <= 1'b0;
     end else if (ahb_reset_seen) begin
       snapshot_ack <= 1'b0;
-    end else if (snapshot_request_seen && !snapshot_ack) begin
+    end else if (snapshot_request_seen && !snapshot_ack && (!snapshot_clear || snapshot_request_late)) begin
       snapshot_ack <= 1'b1;
     end else if (!snapshot_request_seen) begin
       snapshot_ack <= 1'b0;
@@ -191,7 +196,8 @@
   // from the copy edge until the request falls, also when a core reset clears the acknowledge
   // in between. snapshot_taken marks the copy and has no reset. No reset term enters the copy
   // enable either: a core reset asserted next to the copy edge would copy some bits and not others.
-  assign snapshot_copy = !ahb_reset_seen && snapshot_request_seen && !snapshot_ack && !snapshot_taken;
+  assign snapshot_copy = !ahb_reset_seen && snapshot_request_seen && (!snapshot_clear || snapshot_request_late)
+                         && !snapshot_ack && !snapshot_taken;
 
   always_ff @(posedge gated_clk) begin
     if (!snapshot_request_seen)
