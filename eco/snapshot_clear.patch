diff --git a/rtl/gpd_regs.sv b/rtl/gpd_regs.sv
index 837eca6..9d4fdd7 100644
--- a/rtl/gpd_regs.sv
+++ b/rtl/gpd_regs.sv
@@ -41,6 +41,7 @@ module gpd_regs (
   logic         ctrl_value;
   logic         ctrl_ack;
   logic         snapshot_request;
+  logic         snapshot_clear;
   logic         snapshot_ack;
   logic [223:0] snapshot_counters;
   logic [5:0]   event_toggles;
@@ -65,6 +66,7 @@ module gpd_regs (
     .ctrl_value       (ctrl_value),
     .ctrl_ack         (ctrl_ack),
     .snapshot_request (snapshot_request),
+    .snapshot_clear   (snapshot_clear),
     .snapshot_ack     (snapshot_ack),
     .snapshot_counters(snapshot_counters),
     .event_toggles    (event_toggles),
@@ -95,6 +97,7 @@ module gpd_regs (
     .ctrl_value         (ctrl_value),
     .ctrl_ack           (ctrl_ack),
     .snapshot_request   (snapshot_request),
+    .snapshot_clear     (snapshot_clear),
     .snapshot_ack       (snapshot_ack),
     .snapshot_counters  (snapshot_counters),
     .event_toggles      (event_toggles),
diff --git a/rtl/gpd_regs_ahb.sv b/rtl/gpd_regs_ahb.sv
index 7cc6ed6..90056e7 100644
--- a/rtl/gpd_regs_ahb.sv
+++ b/rtl/gpd_regs_ahb.sv
@@ -27,6 +27,7 @@ module gpd_regs_ahb (
   output logic         ctrl_value,
   input  logic         ctrl_ack,
   output logic         snapshot_request,
+  output logic         snapshot_clear,
   input  logic         snapshot_ack,
   input  logic [223:0] snapshot_counters,
   input  logic [5:0]   event_toggles,
@@ -64,6 +65,7 @@ module gpd_regs_ahb (
   logic [5:0]  irq_enable;
   logic        snapshot_wanted;
   logic        snapshot_busy;
+  logic        snapshot_start;
   logic [6:0][31:0] counter;
 
   logic        core_reset_seen;
@@ -217,6 +219,7 @@ module gpd_regs_ahb (
   // The counters are copied in the cycle that the acknowledge is seen, when the core's copy has
   // been stable for the synchronizer's two edges. A core in reset completes it with zeros.
   assign snapshot_busy = snapshot_wanted || snapshot_request;
+  assign snapshot_start = write_snapshot && ahb_hwdata[0] && !snapshot_busy;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -235,11 +238,19 @@ module gpd_regs_ahb (
         snapshot_request <= 1'b0;
         counter <= snapshot_counters;
       end
-      if (write_snapshot && ahb_hwdata[0] && !snapshot_busy)
+      if (snapshot_start)
         snapshot_wanted <= 1'b1;
     end
   end
 
+  // Clear request of the snapshot, held from the write until the next snapshot starts, so
+  // that the core samples a stable value at its copy edge. It has no reset: an AHB reset
+  // during a request must not change it while the core may still be copying.
+  always_ff @(posedge clk) begin
+    if (snapshot_start)
+      snapshot_clear <= ahb_hwdata[1];
+  end
+
   // Interrupt events
   // Differences seen during either reset, and for two cycles after, are taken as the new
   // last-seen value and not as events, so a reset never raises a cause. A new event waits one
diff --git a/rtl/gpd_regs_core.sv b/rtl/gpd_regs_core.sv
index cc69245..27f7679 100644
--- a/rtl/gpd_regs_core.sv
+++ b/rtl/gpd_regs_core.sv
@@ -1,7 +1,8 @@
 // Core side of the registers: the seven counters, the control values and the clk_core ends of the
 // crossings. A control value is taken when its request is seen and acknowledged until the request
 // falls; a snapshot request copies all counters at one edge into a register held until the next
-// request. Interrupt events leave as toggles, one flip for each round trip of the toggle.
+// request, and a clearing one restarts the counters at that edge. Interrupt events leave as
+// toggles, one flip for each round trip of the toggle.
 module gpd_regs_core (
   input  logic         clk,
   input  logic         rst_n,
@@ -29,6 +30,7 @@ module gpd_regs_core (
   input  logic         ctrl_value,
   output logic         ctrl_ack,
   input  logic         snapshot_request,
+  input  logic         snapshot_clear,
   output logic         snapshot_ack,
   output logic [223:0] snapshot_counters,
   output logic [5:0]   event_toggles,
@@ -41,6 +43,8 @@ module gpd_regs_core (
   logic             ahb_reset_seen;
   logic             ctrl_request_seen;
   logic             snapshot_request_seen;
+  logic             snapshot_copy;
+  logic             counter_clear;
   logic [6:0]       count_event;
   logic [5:0]       irq_event;
   logic [6:0][31:0] counter;
@@ -112,12 +116,19 @@ module gpd_regs_core (
   );
 
   // Counters
+  // A clearing snapshot restarts every counter at the copy edge from that edge's own event,
+  // so that no event is lost or counted twice between two intervals.
+  assign snapshot_copy = rst_n && !ahb_reset_seen && snapshot_request_seen && !snapshot_ack;
+  assign counter_clear = snapshot_copy && snapshot_clear;
+
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
       counter <= '0;
     end else begin
       for (int c = 0; c < 7; c++) begin
-        if (count_event[c])
+        if (counter_clear)
+          counter[c] <= {31'd0, count_event[c]};
+        else if (count_event[c])
           counter[c] <= counter[c] + 32'd1;
       end
     end
@@ -176,7 +187,7 @@ module gpd_regs_core (
   end
 
   always_ff @(posedge gated_clk) begin
-    if (rst_n && !ahb_reset_seen && snapshot_request_seen && !snapshot_ack)
+    if (snapshot_copy)
       snapshot_counters <= counter;
   end
 
