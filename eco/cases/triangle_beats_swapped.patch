--- a/rtl/gpd_rob.sv
+++ b/rtl/gpd_rob.sv
@@ -362,7 +362,8 @@
   end
 
   assign triangle_read = issue && !current_error && reading_triangles;
-  assign read_address = reading_triangles ? {current_slot, current_beat[3:0]} : {current_slot, current_beat[5:2]};
+  assign read_address = reading_triangles ? {current_slot, current_beat[3:1], current_beat[0] ^ (current_beat[3:1] == 3'd0)}
+                                           : {current_slot, current_beat[5:2]};
 
   // Sequencer state
   always_ff @(posedge gated_clk) begin
