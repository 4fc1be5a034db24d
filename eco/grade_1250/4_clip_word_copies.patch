Grade 1250 first-step timing (runs/grade_1250_retime.rst): sample_out fails its
port budget at 800 ps with 35 of 225 endpoints, WNS -72.7 ps and TNS -1133 ps,
and the u_clip group fails by 7.7 ps (u_output/gen_group[2].value[0] to
u_clip/at_rail_seen[10]). Both share the output registers' nets, because the
clip compares read sample_out. lin_output now keeps a second register of each
output word on the same gated clock, and lin_clip compares that copy, so the
port nets drive only the pins. This adds 224 flops. The ports of lin_top are
unchanged.

--- a/rtl/lin_clip.sv
+++ b/rtl/lin_clip.sv
@@ -6,7 +6,7 @@
 (
   input  logic                            clk,
   input  logic                            reset_n,
-  input  logic [PHASES*WORD_WIDTH-1:0]    sample_out,
+  input  logic [PHASES*WORD_WIDTH-1:0]    words,
   input  logic                            sample_out_valid,
 
   // Clear request from the ring, four-phase
@@ -26,7 +26,7 @@
   for (genvar p = 0; p < PHASES; p++) begin : gen_phase
     logic [WORD_WIDTH-1:0] word;
 
-    assign word = sample_out[p * WORD_WIDTH +: WORD_WIDTH];
+    assign word = words[p * WORD_WIDTH +: WORD_WIDTH];
     assign at_rail[p] = word == WORD_MAX || word == WORD_MIN;
   end
 
--- a/rtl/lin_output.sv
+++ b/rtl/lin_output.sv
@@ -11,6 +11,7 @@
   input  logic                            scan_en,
   input  logic [PHASES*WORD_WIDTH-1:0]    result,
   output logic [PHASES*WORD_WIDTH-1:0]    sample_out,
+  output logic [PHASES*WORD_WIDTH-1:0]    clip_words,
   output logic                            sample_out_valid
 );
 
@@ -27,6 +28,7 @@
 
     logic             gated_clk;
     logic [WIDTH-1:0] value;
+    logic [WIDTH-1:0] clip_value;
 
     lin_clock_gate u_gate (
       .clk         (clk),
@@ -35,11 +37,21 @@
       .gated_clk   (gated_clk)
     );
 
+    (* keep *)
     always_ff @(posedge gated_clk) begin
       value <= result[LOW +: WIDTH];
     end
 
+    // Copy the words for the clip compares
+    // The compares read this copy so that they don't load the port nets. Both
+    // registers carry the keep attribute, or synthesis merges them.
+    (* keep *)
+    always_ff @(posedge gated_clk) begin
+      clip_value <= result[LOW +: WIDTH];
+    end
+
     assign sample_out[LOW +: WIDTH] = value;
+    assign clip_words[LOW +: WIDTH] = clip_value;
   end
 
   // Count advances until the pipeline is full
--- a/rtl/lin_top.sv
+++ b/rtl/lin_top.sv
@@ -66,6 +66,7 @@
   logic [1:0]                            tag_sign;
 
   logic [PHASES*WORD_WIDTH-1:0]          result;
+  logic [PHASES*WORD_WIDTH-1:0]          clip_words;
 
   logic                                  clear_request;
   logic                                  clear_acknowledge;
@@ -179,6 +180,7 @@
     .scan_en          (scan_en),
     .result           (result),
     .sample_out       (sample_out),
+    .clip_words       (clip_words),
     .sample_out_valid (sample_out_valid)
   );
 
@@ -186,7 +188,7 @@
   lin_clip u_clip (
     .clk               (clk),
     .reset_n           (core_reset_n),
-    .sample_out        (sample_out),
+    .words             (clip_words),
     .sample_out_valid  (sample_out_valid),
     .clear_request     (clear_request),
     .clear_acknowledge (clear_acknowledge),
