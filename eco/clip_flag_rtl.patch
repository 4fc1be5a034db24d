diff --git a/model/lin_model.py b/model/lin_model.py
index bb5e653..1306b19 100644
--- a/model/lin_model.py
+++ b/model/lin_model.py
@@ -144,3 +144,41 @@ def make_word(fields):
 def split_word(word):
     mask = (1 << SRAM_WIDTH) - 1
     return [(word >> (SRAM_WIDTH * sram)) & mask for sram in range(SRAMS)]
+
+
+# Clip flag
+
+OUTPUT_BITS = 14
+RAIL_HIGH = (1 << (OUTPUT_BITS - 1)) - 1
+RAIL_LOW = -(1 << (OUTPUT_BITS - 1))
+
+
+def block_clips(outputs):
+    """Return True when any output sample of a valid block is at a rail."""
+    return any(value in (RAIL_HIGH, RAIL_LOW) for value in outputs)
+
+
+class ClipFlag:
+    """The clip flag and the registered compare ahead of it, one core edge at a time.
+
+    At each edge the block on sample_out in the cycle before the edge is
+    compared with the rails and registered with its valid flag, and the flag
+    takes the compare registered at the edge before. A block that is on
+    sample_out in the cycle ending at edge n therefore sets the flag at edge
+    n + 1. clear is true at the edge at which the core takes a clear request,
+    and a compare that reaches the flag at that edge keeps it set.
+    """
+
+    def __init__(self):
+        self.seen = False
+        self.flag = False
+
+    def edge(self, outputs, valid, clear, reset=False):
+        """Advance one core edge and return the flag after it."""
+        if reset:
+            self.seen = False
+            self.flag = False
+            return self.flag
+        self.flag = self.seen or (self.flag and not clear)
+        self.seen = bool(valid) and block_clips(outputs)
+        return self.flag
diff --git a/model/test_lin_model.py b/model/test_lin_model.py
index 17e64e7..58e71e9 100644
--- a/model/test_lin_model.py
+++ b/model/test_lin_model.py
@@ -182,6 +182,56 @@ def test_pack():
     assert m.unpack(bus, 14) == values
 
 
+def test_clip_rails():
+    block = [0] * 16
+    assert not m.block_clips(block)
+    for phase in range(16):
+        for rail in (8191, -8192):
+            clipped = list(block)
+            clipped[phase] = rail
+            assert m.block_clips(clipped)
+    for near in (8190, -8191):
+        assert not m.block_clips([near] * 16)
+    assert not m.block_clips([2047] * 8 + [-2048] * 8)
+
+
+def test_clip_flag_rules():
+    rail = [8191] + [0] * 15
+    quiet = [0] * 16
+
+    # A clipped block sets the flag one edge after its compare
+    flag = m.ClipFlag()
+    assert not flag.edge(rail, True, False)
+    assert flag.edge(quiet, True, False)
+    assert flag.edge(quiet, True, False)
+
+    # An invalid block never sets it
+    flag = m.ClipFlag()
+    assert not flag.edge(rail, False, False)
+    assert not flag.edge(quiet, True, False)
+
+    # A clear takes the flag down, and a clipped compare at the same edge wins
+    flag = m.ClipFlag()
+    flag.edge(rail, True, False)
+    flag.edge(quiet, True, False)
+    assert not flag.edge(quiet, True, True)
+    flag.edge(rail, True, False)
+    assert flag.edge(quiet, True, True)
+
+    # A block compared at the clear's edge sets the flag again one edge later
+    flag = m.ClipFlag()
+    flag.edge(rail, True, False)
+    flag.edge(quiet, True, False)
+    assert not flag.edge(rail, True, True)
+    assert flag.edge(quiet, True, False)
+
+    # A reset clears the flag and the registered compare
+    flag = m.ClipFlag()
+    flag.edge(rail, True, False)
+    assert not flag.edge(rail, True, False, reset=True)
+    assert not flag.edge(quiet, True, False)
+
+
 TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
 
 
diff --git a/rtl/lin_clip.sv b/rtl/lin_clip.sv
new file mode 100644
index 0000000..60ef6a3
--- /dev/null
+++ b/rtl/lin_clip.sv
@@ -0,0 +1,80 @@
+// Clip flag
+
+module lin_clip
+  import lin_pkg::*;
+  import lin_top_pkg::*;
+(
+  input  logic                            clk,
+  input  logic                            reset_n,
+  input  logic [PHASES*WORD_WIDTH-1:0]    sample_out,
+  input  logic                            sample_out_valid,
+
+  // Clear request from the ring, four-phase
+  input  logic                            clear_request,
+  output logic                            clear_acknowledge,
+  output logic                            clip_flag
+);
+
+  logic [PHASES-1:0] at_rail;
+  logic [PHASES-1:0] at_rail_seen;
+  logic              valid_seen;
+  logic              clipped;
+  logic              request_sync;
+  logic              clear;
+
+  // Compare each word with both rails
+  for (genvar p = 0; p < PHASES; p++) begin : gen_phase
+    logic [WORD_WIDTH-1:0] word;
+
+    assign word = sample_out[p * WORD_WIDTH +: WORD_WIDTH];
+    assign at_rail[p] = word == WORD_MAX || word == WORD_MIN;
+  end
+
+  // Register each word's compare, and the valid flag, beside the output
+  // registers. The 16 words lie spread over about 316 um, too far to gather
+  // into the flag in the cycle of the compare. The compares are data and take
+  // no reset; the registered valid is reset, and holds the flag off until a
+  // valid block has been seen.
+  always_ff @(posedge clk) begin
+    at_rail_seen <= at_rail;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      valid_seen <= 1'b0;
+    end else begin
+      valid_seen <= sample_out_valid;
+    end
+  end
+
+  // A clipped block reaches the flag one edge after it was compared
+  assign clipped = valid_seen && at_rail_seen != '0;
+
+  // Synchronize the clear request
+  lin_sync u_request_sync (
+    .clk      (clk),
+    .data_in  (clear_request),
+    .data_out (request_sync)
+  );
+
+  // Clear at the first edge that sees the request, acknowledge at the same edge
+  assign clear = request_sync && !clear_acknowledge;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      clear_acknowledge <= 1'b0;
+    end else begin
+      clear_acknowledge <= request_sync;
+    end
+  end
+
+  // Sticky flag, a clipped block wins over a clear at the same edge
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      clip_flag <= 1'b0;
+    end else begin
+      clip_flag <= clipped || (clip_flag && !clear);
+    end
+  end
+
+endmodule
diff --git a/rtl/lin_ring.sv b/rtl/lin_ring.sv
index e5a9efc..eca4c2b 100644
--- a/rtl/lin_ring.sv
+++ b/rtl/lin_ring.sv
@@ -29,6 +29,11 @@ module lin_ring
   input  logic                            table_refused,
   input  logic [SRAM_WIDTH-1:0]           table_read_data,
 
+  // Clip flag and its clear, four-phase
+  output logic                            clear_request,
+  input  logic                            clear_acknowledge,
+  input  logic                            clip_flag,
+
   // Core status, on clk
   input  logic                            bypass_active,
   input  logic                            core_reset_n
@@ -39,6 +44,7 @@ module lin_ring
   localparam logic [7:0] ADDR_STATUS = 8'h01;
   localparam logic [7:0] ADDR_TABLE_ADDR = 8'h02;
   localparam logic [7:0] ADDR_TABLE_CMD = 8'h03;
+  localparam logic [7:0] ADDR_CLIP = 8'h0C;
   localparam logic [5:0] PAGE_TABLE_WDATA = 6'h01;
   localparam logic [5:0] PAGE_TABLE_RDATA = 6'h02;
 
@@ -51,6 +57,8 @@ module lin_ring
   logic                                  refused_sync;
   logic                                  active_sync;
   logic                                  core_reset_n_sync;
+  logic                                  clear_acknowledge_sync;
+  logic                                  clip_sync;
 
   logic                                  clear_pending;
   logic [1:0]                            address_select;
@@ -81,6 +89,13 @@ module lin_ring
   logic                                  table_done;
   logic                                  table_failed;
 
+  logic                                  clip_write;
+  logic                                  clip_refused;
+  logic                                  clip_kept;
+  logic                                  clear_start;
+  logic                                  clear_done;
+  logic                                  clear_failed;
+
   // Synchronize the core's answer and status
   lin_sync u_acknowledge_sync (
     .clk      (ring_clk),
@@ -106,6 +121,18 @@ module lin_ring
     .data_out (core_reset_n_sync)
   );
 
+  lin_sync u_clear_acknowledge_sync (
+    .clk      (ring_clk),
+    .data_in  (clear_acknowledge),
+    .data_out (clear_acknowledge_sync)
+  );
+
+  lin_sync u_clip_sync (
+    .clk      (ring_clk),
+    .data_in  (clip_flag),
+    .data_out (clip_sync)
+  );
+
   // Take a transfer when idle and outside an answer cycle
   assign take = reset_n && ring_req && !ring_ack && !ring_err && !clear_pending && !table_request;
   assign wdata_page = ring_addr[7:2] == PAGE_TABLE_WDATA;
@@ -126,6 +153,9 @@ module lin_ring
       read_value = write_words[word_index];
     end else if (rdata_page) begin
       read_value = read_words[word_index];
+    end else if (ring_addr == ADDR_CLIP) begin
+      read_ok = core_reset_n_sync;
+      read_value = {31'd0, clip_sync};
     end else begin
       read_ok = 1'b0;
     end
@@ -135,7 +165,7 @@ module lin_ring
 
   // Decode plain register writes
   assign register_write = take && ring_write && (ring_addr == ADDR_TABLE_ADDR || wdata_page);
-  assign write_refused = take && ring_write && !(ring_addr == ADDR_CONTROL || ring_addr == ADDR_TABLE_CMD || ring_addr == ADDR_TABLE_ADDR || wdata_page);
+  assign write_refused = take && ring_write && !(ring_addr == ADDR_CONTROL || ring_addr == ADDR_TABLE_CMD || ring_addr == ADDR_TABLE_ADDR || wdata_page || ring_addr == ADDR_CLIP);
 
   // Decode CONTROL writes
   // Signs change only while bypass is set. Clearing bypass together with a
@@ -158,14 +188,29 @@ module lin_ring
   assign table_done = table_request && (acknowledge_sync || !core_reset_n_sync);
   assign table_failed = !core_reset_n_sync || refused_sync;
 
+  // Decode CLIP writes
+  // take is left as released, so a CLIP write held during its clear is taken
+  // again in every cycle. Only the clear's own terms decode it, and they wait
+  // for the request to fall, so the repeat has no effect.
+  assign clip_write = take && ring_write && ring_addr == ADDR_CLIP;
+  assign clip_refused = clip_write && !core_reset_n_sync;
+  assign clip_kept = clip_write && !ring_wdata[0] && core_reset_n_sync;
+
+  // Start a clear only after the core has dropped its last acknowledge
+  assign clear_start = clip_write && ring_wdata[0] && core_reset_n_sync && !clear_request && !clear_acknowledge_sync;
+
+  // End the clear on the core's answer or on a core reset
+  assign clear_done = clear_request && (clear_acknowledge_sync || !core_reset_n_sync);
+  assign clear_failed = !core_reset_n_sync;
+
   // Answer registers
   always_ff @(posedge ring_clk) begin
     if (!reset_n) begin
       ring_ack <= 1'b0;
       ring_err <= 1'b0;
     end else begin
-      ring_ack <= read_done || register_write || control_done || (table_done && !table_failed);
-      ring_err <= (take && !ring_write && !read_ok) || write_refused || control_refused || command_refused || (table_done && table_failed);
+      ring_ack <= read_done || register_write || control_done || (table_done && !table_failed) || clip_kept || (clear_done && !clear_failed);
+      ring_err <= (take && !ring_write && !read_ok) || write_refused || control_refused || command_refused || (table_done && table_failed) || clip_refused || (clear_done && clear_failed);
     end
   end
 
@@ -251,6 +296,17 @@ module lin_ring
     end
   end
 
+  // Clear request to the core
+  always_ff @(posedge ring_clk) begin
+    if (!reset_n) begin
+      clear_request <= 1'b0;
+    end else if (clear_start) begin
+      clear_request <= 1'b1;
+    end else if (clear_done) begin
+      clear_request <= 1'b0;
+    end
+  end
+
   // Copy the access into its own registers
   // They carry no reset and change only when a request starts, so a ring
   // reset during an access leaves the core a stable word and address.
diff --git a/rtl/lin_top.sv b/rtl/lin_top.sv
index 9682ab3..773f145 100644
--- a/rtl/lin_top.sv
+++ b/rtl/lin_top.sv
@@ -67,6 +67,10 @@ module lin_top
 
   logic [PHASES*WORD_WIDTH-1:0]          result;
 
+  logic                                  clear_request;
+  logic                                  clear_acknowledge;
+  logic                                  clip_flag;
+
   // Reset synchronizers
   lin_reset_sync u_core_reset_sync (
     .clk         (clk),
@@ -178,6 +182,17 @@ module lin_top
     .sample_out_valid (sample_out_valid)
   );
 
+  // Clip flag beside the output registers
+  lin_clip u_clip (
+    .clk               (clk),
+    .reset_n           (core_reset_n),
+    .sample_out        (sample_out),
+    .sample_out_valid  (sample_out_valid),
+    .clear_request     (clear_request),
+    .clear_acknowledge (clear_acknowledge),
+    .clip_flag         (clip_flag)
+  );
+
   // Register ring node
   lin_ring u_ring (
     .ring_clk          (ring_clk),
@@ -199,6 +214,9 @@ module lin_top
     .table_acknowledge (table_acknowledge),
     .table_refused     (table_refused),
     .table_read_data   (table_read_data),
+    .clear_request     (clear_request),
+    .clear_acknowledge (clear_acknowledge),
+    .clip_flag         (clip_flag),
     .bypass_active     (bypass_active),
     .core_reset_n      (core_reset_n)
   );
