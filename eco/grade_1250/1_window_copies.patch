Grade 1250 first-step timing (runs/grade_1250_retime.rst): one copy of the
window registers for each branch, all loaded from window on the u_input_gate
clock, so that each branch's partial products in lin_fir have their own driver.
Stage 7 fails at 800 ps with WNS -77.8 ps and TNS -83657 ps on 2224 of 10976
endpoints (window_q[39] to u_fir/g_branch[1].g_partial[0].first_q[13]). About
165 ps of that path is the fan-out of one window bit to all four branches.

--- a/rtl/lin_fir.sv
+++ b/rtl/lin_fir.sv
@@ -7,7 +7,7 @@
   input  logic                                 advance,
   input  logic                                 scan_en,
   input  logic [BRANCHES*TAPS*COEF_WIDTH-1:0]  coef,
-  input  logic [TAPS*SAMPLE_WIDTH-1:0]         window,
+  input  logic [BRANCHES-1:0][TAPS*SAMPLE_WIDTH-1:0] window,
   input  sideband_t                            sideband_in,
   output word_t [BRANCHES-1:0]                 filter,
   output sideband_t                            sideband_out
@@ -49,7 +49,7 @@
       for (int j = 0; j < TAPS; j++) begin
         coefficient = coef[COEF_WIDTH*(TAPS*b+j) +: COEF_WIDTH];
         for (int i = 0; i < SAMPLE_WIDTH; i++) begin
-          selected = coefficient & {COEF_WIDTH{window[SAMPLE_WIDTH*j+i]}};
+          selected = coefficient & {COEF_WIDTH{window[b][SAMPLE_WIDTH*j+i]}};
           if (i == SAMPLE_WIDTH - 1) begin
             selected = ~selected;
             constant_row = constant_row + (TREE_WIDTH'(1) << i);
--- a/rtl/lin_tile.sv
+++ b/rtl/lin_tile.sv
@@ -23,7 +23,7 @@
   logic [BRANCHES-1:0]                 coef_clk;
   logic                                input_clk;
   logic [BRANCHES*TAPS*COEF_WIDTH-1:0] coef_q;
-  logic [TAPS*SAMPLE_WIDTH-1:0]        window_q;
+  logic [BRANCHES-1:0][TAPS*SAMPLE_WIDTH-1:0] window_q;
   logic                                bypass_q;
   logic [1:0]                          sign_q;
 
@@ -61,14 +61,24 @@
     .gated_clk   (input_clk)
   );
 
+  // Copy the window once for each branch
+  // Each copy drives the partial products of one branch only, which splits the
+  // fan-out of a window bit four ways. The keep attribute stops synthesis from
+  // merging the identical registers.
+  for (genvar b = 0; b < BRANCHES; b++) begin : g_window
+    (* keep *)
+    always_ff @(posedge input_clk) begin
+      window_q[b] <= window;
+    end
+  end
+
   always_ff @(posedge input_clk) begin
-    window_q <= window;
     bypass_q <= tag_bypass;
     sign_q <= tag_sign;
   end
 
-  // The current sample x[n] travels with the tags
-  assign input_sideband.sample = window_q[SAMPLE_WIDTH-1:0];
+  // The current sample x[n] travels with the tags, from the copy of branch 0
+  assign input_sideband.sample = window_q[0][SAMPLE_WIDTH-1:0];
   assign input_sideband.bypass = bypass_q;
   assign input_sideband.sign = sign_q;
 
