Grade 1250 first-step timing (runs/grade_1250_retime.rst): the filter's
saturation moves from stage 8 (lin_fir) into the first square stage (stage 9,
lin_power), and stage 8 registers the rounded 16-bit sum. Stage 8 fails at
800 ps with WNS -58.2 ps and TNS -20788 ps on 640 of 2272 endpoints
(u_fir/g_branch[3].g_partial[0].first_q[9] to u_fir/filter[54]), while stage 9
has +48.8 ps. Function and latency are unchanged.

--- a/rtl/lin_pkg.sv
+++ b/rtl/lin_pkg.sv
@@ -18,6 +18,11 @@
   typedef logic signed [SAMPLE_WIDTH-1:0] sample_t;
   typedef logic signed [WORD_WIDTH-1:0] word_t;
 
+  // Rounded filter sums before their saturation to a word, Q4.11
+  localparam int FILTER_WIDTH = 16;
+
+  typedef logic signed [FILTER_WIDTH-1:0] filter_t;
+
   // Sample and tags that travel with a block through the tile
   typedef struct packed {
     sample_t    sample;
--- a/rtl/lin_fir.sv
+++ b/rtl/lin_fir.sv
@@ -9,7 +9,7 @@
   input  logic [BRANCHES*TAPS*COEF_WIDTH-1:0]  coef,
   input  logic [BRANCHES-1:0][TAPS*SAMPLE_WIDTH-1:0] window,
   input  sideband_t                            sideband_in,
-  output word_t [BRANCHES-1:0]                 filter,
+  output filter_t [BRANCHES-1:0]               filter,
   output sideband_t                            sideband_out
 );
 
@@ -25,7 +25,7 @@
 
   logic [BRANCHES-1:0][1:0] partial_clk;
   sideband_t                partial_sideband;
-  word_t [BRANCHES-1:0]     filter_next;
+  filter_t [BRANCHES-1:0]   filter_next;
   logic                     filter_clk;
 
   for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
@@ -96,8 +96,10 @@
     assign reduced = compress(partial_rows, PARTIAL_ROWS, 2);
     assign total = SUM_WIDTH'(reduced[0] + reduced[1]);
 
-    // Round and saturate
-    assign filter_next[b] = saturate_word(32'(total >>> ROUND_SHIFT));
+    // Round only
+    // The saturation to a word is left to the first square stage, which has
+    // time to spare. Sixteen bits hold every rounded sum.
+    assign filter_next[b] = FILTER_WIDTH'(total >>> ROUND_SHIFT);
   end
 
   // Sample and tags share a gate of branch 0
--- a/rtl/lin_power.sv
+++ b/rtl/lin_power.sv
@@ -6,7 +6,7 @@
   input  logic                         clk,
   input  logic                         advance,
   input  logic                         scan_en,
-  input  word_t [BRANCHES-1:0]         filter,
+  input  filter_t [BRANCHES-1:0]       filter,
   input  sideband_t                    sideband_in,
   output logic signed [WORD_WIDTH+1:0] second_order,
   output word_t [1:0]                  cube,
@@ -62,7 +62,8 @@
     // verilator lint_off UNUSEDSIGNAL
     rows_t                   reduced;
     // verilator lint_on UNUSEDSIGNAL
-    logic [WORD_WIDTH-1:0]   value;
+    filter_t                 rounded;
+    logic [SQUARE_BITS-1:0]  value;
     logic [TREE_WIDTH-1:0]   pair_row;
     logic [TREE_WIDTH-1:0]   sign_row;
     logic                    overflow_next;
@@ -71,14 +72,16 @@
     logic                    overflow;
     logic [SQUARE_WIDTH-1:0] total;
 
-    assign value = filter[b];
+    assign rounded = filter[b];
+    assign value = rounded[SQUARE_BITS-1:0];
 
     // Detect squares that saturate
     // A square saturates exactly when the filter output lies outside -4095 to
     // 4095, so the decision needs only the filter output and is registered
-    // beside the partial square.
-    assign overflow_next = value[WORD_WIDTH-1] ? (~value[WORD_WIDTH-2] | (value[WORD_WIDTH-3:0] == '0))
-                                               : value[WORD_WIDTH-2];
+    // beside the partial square. It is taken from the rounded sum before
+    // saturation, which never moves a value across either bound.
+    assign overflow_next = rounded[FILTER_WIDTH-1] ? (~&rounded[FILTER_WIDTH-2:SQUARE_BITS-1] | (rounded[SQUARE_BITS-2:0] == '0))
+                                                   : |rounded[FILTER_WIDTH-2:SQUARE_BITS-1];
 
     // Form the partial products of the square of the low 13 bits
     // They equal the filter output whenever the square does not saturate.
@@ -122,11 +125,13 @@
     end
 
     // Cube branches keep their filter output on the same gate
+    // The word is saturated here, because the filter stage registers the
+    // rounded sum only.
     if (b >= FIRST_CUBE) begin : g_filter
       word_t filter_q;
 
       always_ff @(posedge product_clk[b]) begin
-        filter_q <= filter[b];
+        filter_q <= saturate_word(32'(rounded));
       end
 
       assign product_filter[b-FIRST_CUBE] = filter_q;
--- a/rtl/lin_tile.sv
+++ b/rtl/lin_tile.sv
@@ -28,7 +28,7 @@
   logic [1:0]                          sign_q;
 
   sideband_t                           input_sideband;
-  word_t [BRANCHES-1:0]                filter;
+  filter_t [BRANCHES-1:0]              filter;
   sideband_t                           filter_sideband;
   logic signed [WORD_WIDTH+1:0]        second_order;
   word_t [1:0]                         cube;
