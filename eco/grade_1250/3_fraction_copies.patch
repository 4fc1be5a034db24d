Grade 1250 first-step timing (runs/grade_1250_retime.rst): the u_interp group
(edge 4) fails at 800 ps with 288 of 1435 endpoints, WNS -73.9 ps and TNS
-8118 ps. Its worst path starts at a fraction bit of the edge-3 register and
spends about 370 ps of 757 ps in four buffer levels (fan-outs 20, 9, 35 and 36)
that carry the bit to the slope rows of all 16 coefficients. Each coefficient
now reads its own 8-bit copy of the fraction, loaded from fraction_2 behind the
edge-3 clock gates. This adds 120 flops and two clock gates.

--- a/rtl/lin_coef_store.sv
+++ b/rtl/lin_coef_store.sv
@@ -26,16 +26,18 @@
   output logic [SRAM_WIDTH-1:0]                   table_read_data,
   output logic                                    bypass_active,
 
-  // Edge 3 results, coefficient b, j at field TAPS*b+j
+  // Edge 3 results, coefficient b, j at field TAPS*b+j, with its own copy of
+  // the fraction at the same index
   output logic [BRANCHES*TAPS*FIELD_WIDTH-1:0]    table_word,
-  output logic [FRACTION_WIDTH-1:0]               fraction,
+  output logic [BRANCHES*TAPS*FRACTION_WIDTH-1:0] fraction,
   output logic                                    tag_bypass,
   output logic [1:0]                              tag_sign
 );
 
   localparam int COEFS = BRANCHES * TAPS;
   localparam int TABLE_WORD_WIDTH = COEFS * FIELD_WIDTH;
-  localparam int STAGE3_WIDTH = TABLE_WORD_WIDTH + FRACTION_WIDTH + 3;
+  localparam int FRACTIONS_WIDTH = COEFS * FRACTION_WIDTH;
+  localparam int STAGE3_WIDTH = TABLE_WORD_WIDTH + FRACTIONS_WIDTH + 3;
   localparam int STAGE3_GROUPS = gate_groups(STAGE3_WIDTH);
 
   logic                                  bypass_sync;
@@ -209,8 +211,11 @@
     end
   end
 
-  // Edge 3 table word, fraction and tags
-  assign stage3_next = {tag_sign_2, tag_bypass_2 || ring_hit, fraction_2, word_next};
+  // Edge 3 table word, fraction copies and tags
+  // Each coefficient's slope products read their own copy of the fraction,
+  // because one register bit can't drive the rows of all 16 in an 800 ps
+  // cycle. The keep attribute stops synthesis from merging the copies.
+  assign stage3_next = {tag_sign_2, tag_bypass_2 || ring_hit, {COEFS{fraction_2}}, word_next};
 
   for (genvar g = 0; g < STAGE3_GROUPS; g++) begin : gen_stage3
     localparam int LOW = g * GATE_GROUP_WIDTH;
@@ -226,6 +231,7 @@
       .gated_clk   (gated_clk)
     );
 
+    (* keep *)
     always_ff @(posedge gated_clk) begin
       value <= stage3_next[LOW +: WIDTH];
     end
@@ -234,8 +240,8 @@
   end
 
   assign table_word = stage3[TABLE_WORD_WIDTH-1:0];
-  assign fraction = stage3[TABLE_WORD_WIDTH +: FRACTION_WIDTH];
-  assign tag_bypass = stage3[TABLE_WORD_WIDTH + FRACTION_WIDTH];
+  assign fraction = stage3[TABLE_WORD_WIDTH +: FRACTIONS_WIDTH];
+  assign tag_bypass = stage3[TABLE_WORD_WIDTH + FRACTIONS_WIDTH];
   assign tag_sign = stage3[STAGE3_WIDTH-1 -: 2];
 
 endmodule
--- a/rtl/lin_interp.sv
+++ b/rtl/lin_interp.sv
@@ -8,7 +8,7 @@
   input  logic                                   advance,
   input  logic                                   scan_en,
   input  logic [BRANCHES*TAPS*FIELD_WIDTH-1:0]   table_word,
-  input  logic [FRACTION_WIDTH-1:0]              fraction,
+  input  logic [BRANCHES*TAPS*FRACTION_WIDTH-1:0] fraction,
   input  logic                                   tag_bypass_in,
   input  logic [1:0]                             tag_sign_in,
   output logic [BRANCHES*TAPS*COEF_WIDTH-1:0]    coef,
@@ -68,9 +68,10 @@
     assign intercept = table_word[i * FIELD_WIDTH +: COEF_WIDTH];
     assign slope = table_word[i * FIELD_WIDTH + COEF_WIDTH +: COEF_WIDTH];
 
-    // Form one partial product per fraction bit, and the rounded intercept
+    // Form one partial product per bit of this coefficient's fraction copy,
+    // and the rounded intercept
     for (genvar b = 0; b < FRACTION_WIDTH; b++) begin : gen_row
-      assign rows[b] = fraction[b] ? row_t'(TOTAL_WIDTH'(slope) << b) : '0;
+      assign rows[b] = fraction[i * FRACTION_WIDTH + b] ? row_t'(TOTAL_WIDTH'(slope) << b) : '0;
     end
 
     assign rows[FRACTION_WIDTH] = {intercept[COEF_WIDTH-1], intercept, HALF};
--- a/rtl/lin_top.sv
+++ b/rtl/lin_top.sv
@@ -57,7 +57,7 @@
   logic                                  bypass_active;
 
   logic [COEFS*FIELD_WIDTH-1:0]          table_word;
-  logic [FRACTION_WIDTH-1:0]             fraction;
+  logic [COEFS*FRACTION_WIDTH-1:0]       fraction;
   logic                                  word_bypass;
   logic [1:0]                            word_sign;
 
