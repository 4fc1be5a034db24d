--- a/tb/lin_top_tb.sv
+++ b/tb/lin_top_tb.sv
@@ -2398,6 +2398,8 @@
     bit refuse_at_take;
     int reset_delays [4] = '{4, 14, 17, 24};
     int delay;
+    realtime last_clk;
+    realtime gap;
 
     time_plain_access();
     load_rail_table();
@@ -2486,6 +2488,58 @@
       cycles(20);
     end
 
+    // rst_n asserted after the take edge of a clear and before the next clk edge
+    // The core is in reset before its synchronizer can pass the request, so the node sees the reset at its second edge
+    // after the take edge and ends the clear at the third. The held CLIP write is refused at that edge too, which must
+    // still give ring_err alone.
+    for (int trial = 0; trial < 3; trial++) begin
+      set_clip_flag();
+      forever begin
+        @(posedge ring_clk);
+        #0.01;
+        taken = $realtime - 0.01 + 20.0;
+        last_clk = edge_times[int'(clk_edges % HISTORY)];
+        gap = last_clk + $ceil((taken - last_clk) / clk_period()) * clk_period() - taken;
+        if (gap >= 0.2 && gap <= clk_period() - 0.1) begin
+          break;
+        end
+      end
+      @(posedge ring_clk);
+      ring_end_time = $realtime;
+      fork
+        write_clip(32'h1, refused, cycles_taken);
+        begin
+          #(taken - $realtime + gap * real'(trial + 1) / 4.0);
+          rst_n = 1'b0;
+        end
+      join
+      $display("[%s] clear: rst_n asserted %0.3f ns after its take edge, %0.3f ns before a clk edge: %s after %0d cycles",
+               test_name, gap * real'(trial + 1) / 4.0, gap * real'(3 - trial) / 4.0,
+               refused ? "ring_err" : "ring_ack", cycles_taken);
+      if (!refused || cycles_taken != plain_cycles_ring + 3) begin
+        fail($sformatf("clear overtaken by a core reset: %s after %0d cycles, expected ring_err after %0d",
+                       refused ? "ring_err" : "ring_ack", cycles_taken, plain_cycles_ring + 3));
+      end
+      check_clear_answer(1'b1, "overtaken by a core reset before the next clk edge");
+
+      // Check that the answer lasted one cycle
+      @(negedge ring_clk);
+      if (ring_ack !== 1'b0 || ring_err !== 1'b0) begin
+        fail($sformatf("ring_ack %b and ring_err %b in the cycle after the answer to a clear that met a core reset",
+                       ring_ack, ring_err));
+      end
+      clears_met_reset++;
+
+      // Read the flag in reset and after it
+      wait_status(32'h2);
+      read_register(CLIP, 32'h0, 1'b1);
+      cycles(4);
+      rst_n = 1'b1;
+      wait_status(32'h0);
+      expect_clip(32'h0, "after a clear that a core reset overtook");
+      cycles(20);
+    end
+
     // Check that some clear in flight met the reset
     $display("[%s] %0d clears in flight met a core reset", test_name, clears_met_reset);
     if (clears_met_reset == 0) begin
