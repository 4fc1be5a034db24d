--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -33,4 +33,33 @@
     end
   end
 
+  // Check that ce_in changes only at a rising edge of clk
+  // A change in the time step of an edge counts as at the edge, whether it
+  // is seen before or after the edge, because a flop of a zero-delay netlist
+  // drives ce_in in the step of its clock edge. Changes before the second
+  // edge are not judged, because ce_in leaves its power-up value as the
+  // first reset acts.
+  realtime clk_rise_time = 0.0;
+  integer  clk_rises = 0;
+  reg      ce_stray = 1'b0;
+  realtime ce_stray_time = 0.0;
+
+  always @(posedge clk) begin
+    if (ce_stray && ce_stray_time != $realtime) begin
+      $error("ce_in changed at %0.3f ns, between rising edges of clk", ce_stray_time);
+    end
+    ce_stray = 1'b0;
+    clk_rise_time = $realtime;
+    if (clk_rises < 2) begin
+      clk_rises = clk_rises + 1;
+    end
+  end
+
+  always @(ce_in) begin
+    if (clk_rises >= 2 && $realtime != clk_rise_time && !ce_stray) begin
+      ce_stray = 1'b1;
+      ce_stray_time = $realtime;
+    end
+  end
+
 endmodule
