--- a/tb/lin_top_tb.sv
+++ b/tb/lin_top_tb.sv
@@ -20,6 +20,10 @@ module lin_top_tb;
   localparam logic [7:0] TABLE_CMD = 8'h03;
   localparam logic [7:0] TABLE_WDATA0 = 8'h04;
   localparam logic [7:0] TABLE_RDATA0 = 8'h08;
+  localparam logic [7:0] CLIP = 8'h0C;
+
+  // Table address of the rail word
+  localparam logic [7:0] RAIL_ADDRESS = 8'hC5;
 
   typedef enum int {IDLE, RANDOM, VECTORS, DIRECTED} stimulus_t;
 
@@ -96,6 +100,9 @@ module lin_top_tb;
   bit vector_hold = 1'b0;
   int vector_checked = 0;
   logic [207:0] directed_blocks [$];
+  logic [11:0] sample_pool [$];
+  longint planted_edge = -1;
+  logic [207:0] planted_block = '0;
 
   // Scoreboard, by block number since the last core reset
   logic [223:0] slot_old [SLOTS];
@@ -156,6 +163,35 @@ module lin_top_tb;
   bit ring_edge_reset = 1'b0;
   bit ring_judge = 1'b0;
   logic last_answer = 1'b0;
+  longint ring_edges = 0;
+  realtime ring_edge_times [HISTORY];
+
+  // Clip flag prediction, from the clk edges that raised sample_out_valid with a block at a rail
+  realtime clip_times [$];
+  realtime clip_may_after = 0.0;
+  realtime clip_must_after = 0.0;
+  int clip_count = 0;
+  int clip_reads_set = 0;
+  int clip_reads_clear = 0;
+  int clip_reads_either = 0;
+  int clears_answered = 0;
+  int plain_cycles_ring = 0;
+  realtime ring_release_time = 0.0;
+
+  // Answer lines of the last ring answer
+  logic answer_ack = 1'b0;
+  logic answer_err = 1'b0;
+  int clears_met_reset = 0;
+
+  // Samples sorted by the sum that the rail word gives them
+  int rail_high_exact [$];
+  int rail_low_exact [$];
+  int rail_high_over [$];
+  int rail_low_under [$];
+  int near_high [$];
+  int near_low [$];
+  logic [11:0] quiet_samples [$];
+  logic [11:0] every_sample [$];
 
   // Reporting
 
@@ -197,7 +233,7 @@ module lin_top_tb;
   function automatic logic [191:0] random_block();
     logic [191:0] block;
     for (int phase = 0; phase < PHASES; phase++) begin
-      block[12*phase +: 12] = 12'(random32());
+      block[12*phase +: 12] = sample_pool.size() == 0 ? 12'(random32()) : sample_pool[random32() % sample_pool.size()];
     end
     return block;
   endfunction
@@ -471,6 +507,12 @@ module lin_top_tb;
                      slot_serial[slot], e, event_switch_block[e]));
     end
 
+    // Note a clipped block for the clip flag
+    if (block_clips(match_old && !match_new ? slot_old[slot] : slot_new[slot])) begin
+      clip_times.push_back(edge_times[int'(clk_edges % HISTORY)]);
+      clip_count++;
+    end
+
     if (actual === bypass_block(slot_samples[slot])) begin
       bypassed_checked++;
     end else begin
@@ -543,6 +585,10 @@ module lin_top_tb;
         tune_in = random_tune();
         random_cycles++;
         dropped_cycles += sample_in_valid ? 0 : 1;
+        if (clk_edges + 1 == planted_edge) begin
+          sample_in_valid = 1'b1;
+          {tune_in, sample_in} = planted_block;
+        end
       end
       // Random blocks follow the last vector without a gap
       VECTORS: begin
@@ -608,6 +654,22 @@ module lin_top_tb;
       ring_edges_since_release++;
     end
     ring_edge_reset = !ring_rst_n;
+    ring_edges++;
+    ring_edge_times[int'(ring_edges % HISTORY)] = $realtime;
+  end
+
+  // A core reset clears the clip flag
+  always @(negedge rst_n) begin
+    clip_may_after = $realtime;
+    clip_must_after = $realtime;
+  end
+
+  // Keep both answer lines of the last answer
+  always @(negedge ring_clk) begin
+    if (ring_ack === 1'b1 || ring_err === 1'b1) begin
+      answer_ack = ring_ack;
+      answer_err = ring_err;
+    end
   end
 
   always @(negedge ring_clk) begin
@@ -775,6 +837,393 @@ module lin_top_tb;
     end
   endtask
 
+  // Clip flag
+
+  function automatic bit block_clips(logic [223:0] block);
+    for (int phase = 0; phase < PHASES; phase++) begin
+      if (block[14*phase +: 14] == 14'h1FFF || block[14*phase +: 14] == 14'h2000) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Count ring_clk edges after one time and up to another, up to 6
+  function automatic int ring_edges_between(realtime after, realtime limit);
+    int count = 0;
+    longint k = ring_edges;
+    while (count < 6 && k > 0 && k > ring_edges - HISTORY && ring_edge_times[int'(k % HISTORY)] > after) begin
+      if (ring_edge_times[int'(k % HISTORY)] <= limit) begin
+        count++;
+      end
+      k--;
+    end
+    return count;
+  endfunction
+
+  // Find the last ring_clk edge before a time, or the first one after it
+  function automatic realtime ring_edge_near(realtime moment, bit after);
+    longint k = ring_edges;
+    realtime found = -1.0;
+    while (k > 0 && k > ring_edges - HISTORY) begin
+      if (!after && ring_edge_times[int'(k % HISTORY)] < moment - 0.001) begin
+        return ring_edge_times[int'(k % HISTORY)];
+      end
+      if (after && ring_edge_times[int'(k % HISTORY)] > moment + 0.001) begin
+        found = ring_edge_times[int'(k % HISTORY)];
+      end
+      k--;
+    end
+    return found;
+  endfunction
+
+  function automatic realtime clk_period();
+    return real'(int'(period_ns * 1000.0)) / 1000.0;
+  endfunction
+
+  function automatic void forget_clips();
+    while (clip_times.size() != 0 && clip_times[0] <= clip_may_after) begin
+      void'(clip_times.pop_front());
+    end
+  endfunction
+
+  // Note a clear taken at one ring edge and answered at another
+  // A clipped block reaches the flag at the second clk edge after the edge that raised it. A block that reaches it at
+  // or before the take edge is always cleared, because the core sees the request only after that edge. A block after
+  // the answer edge always counts.
+  function automatic void note_clear(realtime taken, realtime answered);
+    realtime cleared_until;
+    clears_answered++;
+    cleared_until = taken - 2.0 * clk_period() + 0.001;
+    if (cleared_until > clip_may_after) begin
+      clip_may_after = cleared_until;
+    end
+    if (answered > clip_must_after) begin
+      clip_must_after = answered;
+    end
+    forget_clips();
+  endfunction
+
+  // Find what a CLIP read taken at a ring edge may return
+  function automatic void clip_expectation(realtime taken, output bit must_set, output bit may_set);
+    must_set = 1'b0;
+    may_set = 1'b0;
+    foreach (clip_times[n]) begin
+      if (clip_times[n] > clip_may_after && clip_times[n] < taken) begin
+        may_set = 1'b1;
+      end
+      if (clip_times[n] > clip_must_after && ring_edges_between(clip_times[n], taken) >= 5) begin
+        must_set = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic void judge_clip(realtime taken, logic [31:0] read_data);
+    bit must_set;
+    bit may_set;
+    clip_expectation(taken, must_set, may_set);
+    if (read_data !== 32'h0 && read_data !== 32'h1) begin
+      fail($sformatf("CLIP read taken at %0.1f ns returned 0x%08h", taken, read_data));
+    end else if (must_set && read_data !== 32'h1) begin
+      fail($sformatf("CLIP read taken at %0.1f ns returned 0, five ring edges or more after a clipped block",
+                     taken));
+    end else if (!may_set && read_data !== 32'h0) begin
+      fail($sformatf("CLIP read taken at %0.1f ns returned 1 with no clipped block since the last clear or reset",
+                     taken));
+    end
+    clip_reads_set += must_set ? 1 : 0;
+    clip_reads_clear += may_set ? 0 : 1;
+    clip_reads_either += must_set || !may_set ? 0 : 1;
+  endfunction
+
+  // Present the next transfer at the coming ring_clk edge
+  task automatic present_next_edge();
+    if ($realtime != ring_end_time) begin
+      @(posedge ring_clk);
+      ring_end_time = $realtime;
+    end
+  endtask
+
+  // Read CLIP, judged by the clipped blocks seen so far
+  task automatic read_clip(input bit expect_refused, output logic [31:0] read_data, output realtime taken);
+    bit refused;
+    int cycles_taken;
+    ring_transfer(1'b0, CLIP, 32'h0, read_data, refused, cycles_taken);
+    taken = ring_edge_near(ring_end_time, 1'b0);
+    if (refused != expect_refused) begin
+      fail($sformatf("CLIP read taken at %0.1f ns: %s, expected %s", taken, refused ? "ring_err" : "ring_ack",
+                     expect_refused ? "ring_err" : "ring_ack"));
+    end else if (!refused) begin
+      judge_clip(taken, read_data);
+    end
+  endtask
+
+  task automatic expect_clip(input logic [31:0] expected, input string situation);
+    logic [31:0] read_data;
+    realtime taken;
+    read_clip(1'b0, read_data, taken);
+    if (read_data !== expected) begin
+      fail($sformatf("CLIP read %s returned 0x%08h, expected 0x%08h", situation, read_data, expected));
+    end
+  endtask
+
+  // Write CLIP, and note a clear that was answered
+  task automatic write_clip(input logic [31:0] data, output bit refused, output int cycles_taken);
+    logic [31:0] read_data;
+    realtime presented;
+    present_next_edge();
+    presented = $realtime;
+    ring_transfer(1'b1, CLIP, data, read_data, refused, cycles_taken);
+    if (!refused && data[0]) begin
+      note_clear(ring_edge_near(presented, 1'b1), ring_edge_near(ring_end_time, 1'b0));
+    end
+  endtask
+
+  // Clear the flag and check the answer time
+  // The request reaches the core within three clk edges, well inside one ring_clk cycle, and the acknowledge takes
+  // two ring_clk edges back, so ring_ack can rise no earlier than three edges after the take edge.
+  task automatic clear_clip(output int cycles_taken, input logic [31:0] data = 32'h1);
+    bit refused;
+    write_clip(data, refused, cycles_taken);
+    if (refused) begin
+      fail("CLIP clear: ring_err, expected ring_ack");
+    end else if (cycles_taken < plain_cycles_ring + 3 || cycles_taken > plain_cycles_ring + 4) begin
+      fail($sformatf("CLIP clear answered after %0d cycles, expected %0d or %0d", cycles_taken,
+                     plain_cycles_ring + 3, plain_cycles_ring + 4));
+    end
+  endtask
+
+  // Check that a clear ended with one answer alone
+  function automatic void check_clear_answer(bit expect_refused, string situation);
+    if (answer_ack !== !expect_refused || answer_err !== expect_refused) begin
+      fail($sformatf("clear %s: ring_ack %b and ring_err %b at its answer, expected %s alone", situation, answer_ack,
+                     answer_err, expect_refused ? "ring_err" : "ring_ack"));
+    end
+  endfunction
+
+  task automatic time_plain_access();
+    logic [31:0] read_data;
+    bit refused;
+    ring_transfer(1'b0, STATUS, 32'h0, read_data, refused, plain_cycles_ring);
+    $display("[%s] plain register read answered in %0d cycles", test_name, plain_cycles_ring);
+  endtask
+
+  // Sum of one phase before output saturation, for a window of one sample and three zeros
+  function automatic longint unsaturated_sum(logic [7:0] address, int x);
+    logic [383:0] word;
+    int taps [4];
+    int window [4];
+    int f;
+    int q;
+    longint total;
+    word = table_word(address);
+    window = '{x, 0, 0, 0};
+    total = x;
+    for (int branch = 0; branch < 4; branch++) begin
+      for (int j = 0; j < 4; j++) begin
+        taps[j] = interpolate(int'($signed(word[24*(4*branch + j) +: 12])),
+                              int'($signed(word[24*(4*branch + j) + 12 +: 12])), 0);
+      end
+      f = filter_output(taps, window);
+      q = square(f);
+      total += branch < 2 ? signed_square(q, 1'b0) : cube(q, f);
+    end
+    return total;
+  endfunction
+
+  // Load the rail word and sort the samples by the sum they give
+  // The word holds only the first tap of the two cube branches, with no slope, so a corrected sample gives the same
+  // sum at every phase and fraction whatever its neighbors. The two taps are set so that one sample lands exactly
+  // on each rail and its neighbor one step inside it.
+  task automatic load_rail_table();
+    logic [383:0] word;
+    longint total;
+    word = '0;
+    word[24*8 +: 12] = 12'h800;
+    word[24*12 +: 12] = 12'hB64;
+    for (int sram = 0; sram < 3; sram++) begin
+      table_write(sram, RAIL_ADDRESS, word[128*sram +: 128]);
+    end
+    tune_set = '{RAIL_ADDRESS};
+    for (int x = -2048; x < 2048; x++) begin
+      total = unsaturated_sum(RAIL_ADDRESS, x);
+      every_sample.push_back(12'(x));
+      if (total == 8191) begin
+        rail_high_exact.push_back(x);
+      end else if (total == -8192) begin
+        rail_low_exact.push_back(x);
+      end else if (total > 8191) begin
+        rail_high_over.push_back(x);
+      end else if (total < -8192) begin
+        rail_low_under.push_back(x);
+      end else if (total == 8190) begin
+        near_high.push_back(x);
+      end else if (total == -8191) begin
+        near_low.push_back(x);
+      end else if (total > -4096 && total < 4096) begin
+        quiet_samples.push_back(12'(x));
+      end
+    end
+    $display("[%s] rail word at 0x%02h: %0d and %0d samples exactly on the rails, %0d and %0d beyond them",
+             test_name, RAIL_ADDRESS, rail_high_exact.size(), rail_low_exact.size(), rail_high_over.size(),
+             rail_low_under.size());
+    $display("[%s] %0d samples give 8190, %0d give -8191, %0d are quiet", test_name, near_high.size(), near_low.size(),
+             quiet_samples.size());
+    if (rail_high_exact.size() == 0 || rail_low_exact.size() == 0 || rail_high_over.size() == 0 ||
+        rail_low_under.size() == 0 || near_high.size() == 0 || near_low.size() == 0 || quiet_samples.size() == 0) begin
+      fail("bench: the rail word does not give every kind of sample");
+      finish_bench();
+    end
+  endtask
+
+  function automatic logic [191:0] quiet_block();
+    logic [191:0] block;
+    for (int phase = 0; phase < PHASES; phase++) begin
+      block[12*phase +: 12] = quiet_samples[random_below(quiet_samples.size())];
+    end
+    return block;
+  endfunction
+
+  function automatic logic [191:0] rail_block(int phase, bit low, bit exact);
+    logic [191:0] block;
+    int x;
+    block = quiet_block();
+    if (low) begin
+      x = exact ? rail_low_exact[0] : rail_low_under[random_below(rail_low_under.size())];
+    end else begin
+      x = exact ? rail_high_exact[0] : rail_high_over[random_below(rail_high_over.size())];
+    end
+    block[12*phase +: 12] = 12'(x);
+    return block;
+  endfunction
+
+  // Present a block at the edge after next, in a RANDOM stream
+  task automatic plant(input logic [191:0] block, input longint edge_number = -1);
+    planted_block = {RAIL_ADDRESS, 8'(random32()), block};
+    planted_edge = edge_number < 0 ? clk_edges + 2 : edge_number;
+  endtask
+
+  // Wait for the output of a clipped block
+  task automatic wait_clip(input int seen, output realtime clip_at);
+    for (int n = 0; n < 200 && clip_count == seen; n++) begin
+      cycles(1);
+    end
+    if (clip_count == seen) begin
+      fail("bench: no clipped block left the pipeline");
+    end
+    clip_at = clip_times.size() == 0 ? $realtime : clip_times[$];
+  endtask
+
+  // Set the flag with one clipped block and read it five ring edges later
+  task automatic set_clip_flag();
+    realtime clip_at;
+    int seen;
+    seen = clip_count;
+    plant(rail_block(random_below(PHASES), 1'b0, 1'b1));
+    wait_clip(seen, clip_at);
+    @(negedge ring_clk);
+    while (ring_edges_between(clip_at, $realtime) < 5) begin
+      @(negedge ring_clk);
+    end
+    expect_clip(32'h1, "five ring edges after a clipped block");
+  endtask
+
+  // Stream quiet corrected blocks without a gap
+  task automatic start_quiet_stream();
+    sample_pool = quiet_samples;
+    valid_percent = 100;
+    stimulus = RANDOM;
+    apply_control(3'b000);
+    cycles(30);
+  endtask
+
+  // Put ring_rst_n through a short pulse, keeping the CONTROL model in step
+  task automatic ring_reset_pulse(input realtime delay);
+    #(delay);
+    ring_rst_n = 1'b0;
+    $display("[%s] ring_rst_n asserted at %0.3f ns", test_name, $realtime);
+    @(posedge ring_clk);
+    add_event({control_model[2:1], 1'b1});
+    @(posedge ring_clk);
+    add_event(3'b001);
+    table_addr_model = '0;
+    for (int i = 0; i < 4; i++) begin
+      wdata_model[i] = '0;
+      rdata_model[i] = '0;
+    end
+    repeat (3) @(posedge ring_clk);
+    #4.0;
+    ring_rst_n = 1'b1;
+    ring_release_time = $realtime;
+    $display("[%s] ring_rst_n released at %0.3f ns", test_name, $realtime);
+  endtask
+
+  // Wait for the answer to a request that stood through a ring reset, and end it
+  task automatic finish_standing(output logic [31:0] read_data, output bit refused, output int answer_edge,
+                                 output realtime answered);
+    answer_edge = 0;
+    refused = 1'b0;
+    read_data = '0;
+    answered = -1.0;
+    for (int n = 0; n < RING_TIMEOUT; n++) begin
+      @(negedge ring_clk);
+      if (ring_ack || ring_err) begin
+        answer_edge = ring_edges_since_release;
+        read_data = ring_rdata;
+        refused = ring_err;
+        answered = ring_edge_near($realtime, 1'b0);
+        break;
+      end
+    end
+    if (answer_edge == 0) begin
+      fail("no answer to a CLIP request that stood through the ring reset");
+    end
+    @(posedge ring_clk);
+    ring_req <= 1'b0;
+    ring_busy = 1'b0;
+    ring_end_time = $realtime;
+  endtask
+
+  // Raise a CLIP request and hold it
+  task automatic stand_clip(input bit write, input logic [31:0] data);
+    @(posedge ring_clk);
+    ring_req <= 1'b1;
+    ring_write <= write;
+    ring_addr <= CLIP;
+    ring_wdata <= data;
+    ring_busy = 1'b1;
+    ring_busy_write = write;
+    ring_busy_address = CLIP;
+    ring_busy_data = data;
+  endtask
+
+  // Change rst_n near a ring edge, with a STATUS read, CLIP read or CLIP clear taken offset ring edges later
+  // The edges are placed as in reset_trial.
+  task automatic clip_reset_trial(input bit releasing, input int access, input int offset,
+                                  output logic [31:0] read_data, output bit refused, output int cycles_taken,
+                                  output realtime taken);
+    realtime edge_time;
+    realtime gap;
+    realtime change_time;
+    find_reset_phase(edge_time, gap);
+    change_time = releasing ? edge_time - gap - 1.5 * clk_period() : edge_time - gap / 2.0;
+    fork
+      begin
+        #(change_time - $realtime);
+        rst_n = releasing;
+      end
+      begin
+        #(10.0 * offset);
+        case (access)
+          0: ring_transfer(1'b0, STATUS, 32'h0, read_data, refused, cycles_taken);
+          1: ring_transfer(1'b0, CLIP, 32'h0, read_data, refused, cycles_taken);
+          default: write_clip(32'h1, refused, cycles_taken);
+        endcase
+        taken = ring_edge_near(ring_end_time, 1'b0);
+      end
+    join
+  endtask
+
   // Files
 
   task automatic read_table_file();
@@ -1135,8 +1584,8 @@ module lin_top_tb;
     write_register(STATUS, 32'h3, 1'b1);
     write_register(TABLE_RDATA0, 32'h1234_5678, 1'b1);
     write_register(TABLE_RDATA0 + 8'd3, 32'hFFFF_FFFF, 1'b1);
-    read_register(8'h0C, 32'h0, 1'b1);
-    write_register(8'h0C, 32'h1, 1'b1);
+    read_register(8'h0D, 32'h0, 1'b1);
+    write_register(8'h0D, 32'h1, 1'b1);
     read_register(8'h80, 32'h0, 1'b1);
     write_register(8'hFF, 32'h6, 1'b1);
     for (int bit_index = 4; bit_index < 8; bit_index++) begin
@@ -1495,6 +1944,585 @@ module lin_top_tb;
     report_events();
   endtask
 
+  // Clip flag at every phase and rail, near the rails and in bypass
+  task automatic run_clip();
+    logic [31:0] read_data;
+    logic [191:0] block;
+    realtime taken;
+    realtime clip_at;
+    int cycles_taken;
+    int seen;
+    int count;
+    int early_edge;
+    logic [31:0] early_data;
+    int x;
+    bit exact;
+
+    time_plain_access();
+    load_rail_table();
+
+    // Reset value and address decode
+    expect_clip(32'h0, "after reset");
+    read_register(8'h1C, 32'h0, 1'b1);
+    read_register(8'h8C, 32'h0, 1'b1);
+    write_register(8'h4C, 32'h1, 1'b1);
+    write_register(8'h2C, 32'h1, 1'b1);
+    start_quiet_stream();
+    expect_clip(32'h0, "in a quiet corrected stream");
+
+    // One rail sample at each phase, exactly on the rail at even phases and saturated at odd ones
+    for (int low = 0; low < 2; low++) begin
+      for (int phase = 0; phase < PHASES; phase++) begin
+        clear_clip(cycles_taken);
+        expect_clip(32'h0, "at once after a clear");
+        exact = phase % 2 == 0;
+        block = rail_block(phase, low[0], exact);
+        x = sample_of(block, phase);
+        seen = clip_count;
+        plant(block);
+
+        // Read back to back until the block leaves
+        // Every read taken before the block's edge must return 0, which judge_clip checks.
+        for (int n = 0; n < 20 && clip_count == seen; n++) begin
+          read_clip(1'b0, read_data, taken);
+        end
+        if (clip_count == seen) begin
+          fail("bench: the rail block did not leave the pipeline");
+          break;
+        end
+        clip_at = clip_times[$];
+
+        // Read at the third ring edge where there is room, and always at the fifth
+        @(negedge ring_clk);
+        count = ring_edges_between(clip_at, $realtime);
+        early_edge = 0;
+        early_data = '0;
+        if (count > 3) begin
+          fail($sformatf("bench: %0d ring edges passed before the read at the fifth could be presented", count));
+        end
+        if (count <= 1) begin
+          if (count == 0) begin
+            @(negedge ring_clk);
+          end
+          @(posedge ring_clk);
+          ring_end_time = $realtime;
+          read_clip(1'b0, early_data, taken);
+          early_edge = ring_edges_between(clip_at, taken);
+        end else begin
+          while (ring_edges_between(clip_at, $realtime) < 3) begin
+            @(negedge ring_clk);
+          end
+          @(posedge ring_clk);
+          ring_end_time = $realtime;
+        end
+        read_clip(1'b0, read_data, taken);
+        count = ring_edges_between(clip_at, taken);
+        if (count != 5) begin
+          fail($sformatf("bench: the late read was taken %0d ring edges after the clipped block", count));
+        end else if (read_data !== 32'h1) begin
+          fail($sformatf("CLIP read at the fifth ring edge after a block with %0d at phase %0d returned 0x%08h", x,
+                         phase, read_data));
+        end
+        $display("[%s] phase %2d sample %5d (%s, output %0d): CLIP %0d at ring edge %0d, %0d at ring edge 5",
+                 test_name, phase, x, exact ? "exactly on the rail" : "saturated", low ? -8192 : 8191, early_data,
+                 early_edge, read_data);
+        expect_clip(32'h1, "after a clipped block");
+      end
+    end
+
+    // Samples one step inside the rails
+    clear_clip(cycles_taken);
+    seen = clip_count;
+    for (int n = 0; n < 3; n++) begin
+      for (int phase = 0; phase < PHASES; phase++) begin
+        x = n == 0 ? near_high[0] : n == 1 ? near_low[0] : phase % 2 == 0 ? near_high[0] : near_low[0];
+        block[12*phase +: 12] = 12'(x);
+      end
+      plant(block);
+      cycles(3);
+    end
+    cycles(30);
+    repeat (6) @(posedge ring_clk);
+    expect_clip(32'h0, "after blocks of 8190 and -8191");
+    if (clip_count != seen) begin
+      fail("bench: the scoreboard counted a block of 8190 and -8191 as clipped");
+    end
+    $display("[%s] blocks of 8190 and -8191 left the flag clear", test_name);
+
+    // Bypass with samples that would clip if corrected
+    apply_control(3'b001);
+    cycles(30);
+    sample_pool = '{};
+    foreach (rail_high_over[n]) begin
+      sample_pool.push_back(12'(rail_high_over[n]));
+    end
+    foreach (rail_low_under[n]) begin
+      sample_pool.push_back(12'(rail_low_under[n]));
+    end
+    sample_pool.push_back(12'(rail_high_exact[0]));
+    sample_pool.push_back(12'(rail_low_exact[0]));
+    sample_pool.push_back(12'h7FF);
+    sample_pool.push_back(12'h800);
+    cycles(200);
+    repeat (6) @(posedge ring_clk);
+    expect_clip(32'h0, "after bypassed blocks");
+    $display("[%s] %0d bypassed blocks of rail samples left the flag clear", test_name, 200);
+
+    // Corrected again
+    sample_pool = quiet_samples;
+    apply_control(3'b000);
+    cycles(30);
+    set_clip_flag();
+    flush();
+    report_clip();
+  endtask
+
+  task automatic report_clip();
+    $display("[%s] %0d clipped blocks, %0d clears answered, CLIP reads judged: %0d set, %0d clear, %0d either",
+             test_name, clip_count, clears_answered, clip_reads_set, clip_reads_clear, clip_reads_either);
+    report_events();
+  endtask
+
+  // Clear the flag with a clipped block leaving offset clk edges after the take edge
+  // The core acts on the request at the third clk edge after the take edge, as for a reset release. A block that
+  // leaves at the first edge has its compare registered at the second and reaches the flag at the clear's own edge,
+  // so it must keep the flag set. One that leaves at the second edge sets it again one edge after the clear, and one
+  // that leaves at the last edge before the take edge is cleared.
+  task automatic clear_against_block(input int offset, input bit set_before);
+    realtime taken;
+    realtime last_clk;
+    realtime gap;
+    realtime clip_at;
+    realtime planned;
+    longint first_edge;
+    int cycles_taken;
+    int seen;
+    logic [31:0] read_data;
+    logic [31:0] late_data;
+    logic [31:0] expected;
+    bit refused;
+
+    if (set_before) begin
+      set_clip_flag();
+    end else begin
+      clear_clip(cycles_taken);
+    end
+
+    // Pick a take edge with room to the clk edges on either side
+    forever begin
+      @(posedge ring_clk);
+      #0.01;
+      taken = $realtime - 0.01 + 20.0;
+      last_clk = edge_times[int'(clk_edges % HISTORY)];
+      first_edge = clk_edges + longint'($floor((taken - last_clk) / clk_period())) + 1;
+      gap = last_clk + real'(first_edge - clk_edges) * clk_period() - taken;
+      if (gap >= 0.1 && gap <= clk_period() - 0.1) begin
+        break;
+      end
+    end
+
+    // Plant the block 13 edges ahead of its output, then present the clear
+    seen = clip_count;
+    plant(rail_block(random_below(PHASES), offset % 2 == 1, 1'b0), first_edge + offset - 1 - 13);
+    @(posedge ring_clk);
+    ring_end_time = $realtime;
+    write_clip(32'h1, refused, cycles_taken);
+    if (refused) begin
+      fail("CLIP clear against a clipped block: ring_err");
+    end
+    wait_clip(seen, clip_at);
+    planned = taken + gap + real'(offset - 1) * clk_period();
+    if (clip_at < planned - 0.1 || clip_at > planned + 0.1) begin
+      fail($sformatf("bench: the clipped block left at %0.3f ns, planned for %0.3f ns", clip_at, planned));
+    end
+
+    // Read at once after the answer, and again three ring edges later
+    // The read at once can come before the fifth ring edge after a block that leaves at the clear's own edge, so
+    // there it is judged by the read rules alone.
+    expected = offset >= 1 ? 32'h1 : 32'h0;
+    read_clip(1'b0, read_data, taken);
+    if (offset <= 2 && read_data !== expected) begin
+      fail($sformatf("CLIP read at once after a clear with a clipped block at clk edge %0d: 0x%08h, expected 0x%08h",
+                     offset, read_data, expected));
+    end
+    repeat (3) @(posedge ring_clk);
+    read_clip(1'b0, late_data, taken);
+    if (late_data !== expected) begin
+      fail($sformatf("CLIP read late after a clear with a clipped block at clk edge %0d: 0x%08h, expected 0x%08h",
+                     offset, late_data, expected));
+    end
+    $display("[%s] clear with a clipped block at clk edge %0d after the take edge, flag %s before: CLIP %0d, %0d later",
+             test_name, offset, set_before ? "set" : "clear", read_data, late_data);
+  endtask
+
+  // Clears while clipped blocks keep arriving
+  task automatic clears_among_clips(input int rounds);
+    logic [31:0] read_data;
+    realtime taken;
+    int cycles_taken;
+    int ones;
+    for (int round = 0; round < rounds; round++) begin
+      cycles(random_below(20));
+      clear_clip(cycles_taken);
+      ones = 0;
+      for (int n = 0; n < 4; n++) begin
+        read_clip(1'b0, read_data, taken);
+        ones += read_data[0];
+      end
+      $display("[%s] clear %0d: %0d of 4 reads after it returned 1", test_name, round, ones);
+    end
+  endtask
+
+  // Clears and reads against a stream of clipped and quiet blocks
+  task automatic run_clip_clear();
+    int cycles_first;
+    int cycles_second;
+    int cycles_taken;
+    bit refused;
+    int seen;
+
+    time_plain_access();
+    load_rail_table();
+    start_quiet_stream();
+
+    // Clear timing with the flag clear and set
+    clear_clip(cycles_first);
+    $display("[%s] clear of a clear flag answered in %0d cycles", test_name, cycles_first);
+    expect_clip(32'h0, "after a clear");
+    set_clip_flag();
+    clear_clip(cycles_taken);
+    $display("[%s] clear of a set flag answered in %0d cycles", test_name, cycles_taken);
+    expect_clip(32'h0, "at once after a clear, with no clipped block since");
+
+    // A write of 0 changes nothing and is answered at the take edge
+    set_clip_flag();
+    write_clip(32'h0, refused, cycles_taken);
+    if (refused || cycles_taken != plain_cycles_ring) begin
+      fail($sformatf("CLIP write of 0: %s after %0d cycles, expected ring_ack after %0d",
+                     refused ? "ring_err" : "ring_ack", cycles_taken, plain_cycles_ring));
+    end
+    expect_clip(32'h1, "after a write of 0");
+    write_clip(32'hFFFF_FFFE, refused, cycles_taken);
+    if (refused || cycles_taken != plain_cycles_ring) begin
+      fail($sformatf("CLIP write of 0xFFFFFFFE: %s after %0d cycles, expected ring_ack after %0d",
+                     refused ? "ring_err" : "ring_ack", cycles_taken, plain_cycles_ring));
+    end
+    expect_clip(32'h1, "after a write with bit 0 clear");
+    clear_clip(cycles_taken, 32'hFFFF_FFFF);
+    expect_clip(32'h0, "after a clear with every bit set");
+    write_clip(32'h0, refused, cycles_taken);
+    expect_clip(32'h0, "after a write of 0 to a clear flag");
+    $display("[%s] writes with bit 0 clear answered in %0d cycles and changed nothing", test_name, cycles_taken);
+
+    // Clear while the pipeline stands still
+    set_clip_flag();
+    stimulus = IDLE;
+    cycles(4);
+    clear_clip(cycles_taken);
+    expect_clip(32'h0, "after a clear with no block flowing");
+    stimulus = RANDOM;
+    cycles(20);
+    $display("[%s] clear with no block flowing answered in %0d cycles", test_name, cycles_taken);
+
+    // Clear while a clipped block stays on sample_out without a valid
+    // Exactly 12 blocks follow the rail block, so its result is the last output before the stream stops.
+    directed_blocks.push_back({RAIL_ADDRESS, 8'(random32()), rail_block(random_below(PHASES), 1'b1, 1'b0)});
+    for (int n = 0; n < 12; n++) begin
+      directed_blocks.push_back({RAIL_ADDRESS, 8'(random32()), quiet_block()});
+    end
+    stimulus = DIRECTED;
+    cycles(30);
+    repeat (6) @(posedge ring_clk);
+    expect_clip(32'h1, "with a clipped block held on sample_out");
+    clear_clip(cycles_taken);
+    expect_clip(32'h0, "after a clear with a clipped block held on sample_out");
+    repeat (6) @(posedge ring_clk);
+    expect_clip(32'h0, "while a clipped block is held on sample_out without a valid");
+    stimulus = RANDOM;
+    cycles(20);
+    $display("[%s] a clipped block held on sample_out did not set the flag again", test_name);
+
+    // Second clear right after the first, with a clipped block between them
+    // The block leaves after the first clear has acted and before the second is taken, so only the second one can
+    // clear it.
+    set_clip_flag();
+    seen = clip_count;
+    fork
+      clear_clip(cycles_first);
+      begin
+        @(posedge ring_ack);
+        plant(rail_block(random_below(PHASES), 1'b1, 1'b1));
+      end
+    join
+    write_clip(32'h1, refused, cycles_second);
+    if (refused || cycles_second < plain_cycles_ring + 4 || cycles_second > plain_cycles_ring + 5) begin
+      fail($sformatf("second clear at once: %s after %0d cycles, expected ring_ack after %0d or %0d",
+                     refused ? "ring_err" : "ring_ack", cycles_second, plain_cycles_ring + 4, plain_cycles_ring + 5));
+    end
+    if (clip_count == seen) begin
+      fail("bench: the block between the two clears has not left");
+    end
+    expect_clip(32'h0, "after a second clear that followed the first at once");
+    $display("[%s] clear answered in %0d cycles, a second one at once in %0d", test_name, cycles_first,
+             cycles_second);
+
+    // Clear and a clipped block at the same flag edge, and at the edges around it
+    for (int offset = 0; offset < 4; offset++) begin
+      clear_against_block(offset, 1'b1);
+    end
+    clear_against_block(1, 1'b0);
+
+    // Clears while clipped blocks keep arriving, densely and sparsely
+    sample_pool = every_sample;
+    clears_among_clips(6);
+    sample_pool = quiet_samples;
+    sample_pool.push_back(12'(rail_high_exact[0]));
+    sample_pool.push_back(12'(rail_low_under[0]));
+    valid_percent = 70;
+    clears_among_clips(12);
+
+    // Random table words with gaps
+    sample_pool = '{};
+    apply_control(3'b001);
+    cycles(30);
+    read_table_file();
+    load_from_file(8'h61, 4, 41);
+    apply_control(3'b010);
+    cycles(20);
+    seen = clip_count;
+    clears_among_clips(8);
+    $display("[%s] %0d clipped blocks from the table file", test_name, clip_count - seen);
+    flush();
+    report_clip();
+  endtask
+
+  // Clip flag across each reset alone
+  task automatic run_clip_reset();
+    logic [31:0] status_seen;
+    logic [31:0] read_data;
+    realtime taken;
+    realtime answered;
+    int cycles_taken;
+    int answer_edge;
+    bit refused;
+    bit refuse_at_take;
+    int reset_delays [4] = '{4, 14, 17, 24};
+    int delay;
+
+    time_plain_access();
+    load_rail_table();
+    start_quiet_stream();
+    set_clip_flag();
+
+    // Clear against the assertion of rst_n
+    // Each offset runs twice from the same phase, once reading STATUS and once clearing, so that the clear is judged
+    // by what STATUS shows at the edge that takes it. rst_n falls before every take edge here, so the core never
+    // acknowledges and a clear that STATUS lets through must still end with ring_err.
+    for (int offset = 0; offset < 5; offset++) begin
+      wait_status(32'h0);
+      clip_reset_trial(1'b0, 0, offset, status_seen, refused, cycles_taken, taken);
+      cycles(4);
+      rst_n = 1'b1;
+      wait_status(32'h0);
+      cycles(20);
+      set_clip_flag();
+      clip_reset_trial(1'b0, 2, offset, read_data, refused, cycles_taken, taken);
+      refuse_at_take = status_seen[1];
+      $display("[%s] rst_n asserted, clear taken %0d ring edges on: STATUS 0x%0h, %s after %0d cycles", test_name,
+               offset, status_seen, refused ? "ring_err" : "ring_ack", cycles_taken);
+      if (refuse_at_take && !(refused && cycles_taken == plain_cycles_ring)) begin
+        fail($sformatf("clear with STATUS 0x%0h: %s after %0d cycles, expected ring_err after %0d", status_seen,
+                       refused ? "ring_err" : "ring_ack", cycles_taken, plain_cycles_ring));
+      end
+      if (!refuse_at_take && !refused) begin
+        fail($sformatf("clear taken after rst_n fell: ring_ack after %0d cycles, expected ring_err", cycles_taken));
+      end
+      check_clear_answer(1'b1, $sformatf("taken %0d ring edges after rst_n fell", offset));
+      clears_met_reset += refuse_at_take ? 0 : 1;
+
+      // The flag is clear after either answer
+      ring_transfer(1'b0, CLIP, 32'h0, read_data, refused, cycles_taken);
+      if (!refused && read_data !== 32'h0) begin
+        fail($sformatf("CLIP read after a clear that met a core reset returned 0x%08h", read_data));
+      end
+      wait_status(32'h2);
+      read_register(CLIP, 32'h0, 1'b1);
+      write_register(CLIP, 32'h1, 1'b1);
+      write_register(CLIP, 32'h0, 1'b1);
+      cycles(4);
+      rst_n = 1'b1;
+      wait_status(32'h0);
+      expect_clip(32'h0, "after a core reset");
+      cycles(20);
+    end
+    $display("[%s] clears checked across the assertion of rst_n", test_name);
+
+    // rst_n asserted after the core has acknowledged a clear
+    // The acknowledge rises within three clk edges of the take edge. With rst_n falling 4 ns after that edge, the
+    // reset drops the acknowledge before the next ring edge samples it, so the node sees only the reset. From 14 ns on,
+    // the acknowledge is sampled at least one ring edge before the reset is.
+    foreach (reset_delays[n]) begin
+      delay = reset_delays[n];
+      set_clip_flag();
+      present_next_edge();
+      fork
+        write_clip(32'h1, refused, cycles_taken);
+        begin
+          #(10.0 + real'(delay));
+          rst_n = 1'b0;
+        end
+      join
+      $display("[%s] rst_n asserted %0d ns after the take edge of a clear: %s after %0d cycles", test_name, delay,
+               refused ? "ring_err" : "ring_ack", cycles_taken);
+      if (refused != (delay < 10)) begin
+        fail($sformatf("clear with rst_n asserted %0d ns after its take edge: %s, expected %s", delay,
+                       refused ? "ring_err" : "ring_ack", delay < 10 ? "ring_err" : "ring_ack"));
+      end
+      if (!refused && cycles_taken != plain_cycles_ring + 3) begin
+        fail($sformatf("clear meeting a late core reset: ring_ack after %0d cycles, expected %0d", cycles_taken,
+                       plain_cycles_ring + 3));
+      end
+      check_clear_answer(delay < 10, $sformatf("with rst_n asserted %0d ns after its take edge", delay));
+      clears_met_reset += delay < 10 ? 1 : 0;
+      ring_transfer(1'b0, CLIP, 32'h0, read_data, refused, cycles_taken);
+      if (!refused && read_data !== 32'h0) begin
+        fail($sformatf("CLIP read after a clear that met a core reset returned 0x%08h", read_data));
+      end
+      wait_status(32'h2);
+      cycles(4);
+      rst_n = 1'b1;
+      wait_status(32'h0);
+      expect_clip(32'h0, "after a clear and a core reset");
+      cycles(20);
+    end
+
+    // Check that some clear in flight met the reset
+    $display("[%s] %0d clears in flight met a core reset", test_name, clears_met_reset);
+    if (clears_met_reset == 0) begin
+      fail("bench: no clear in flight met a core reset");
+    end
+
+    // Accesses to CLIP across the release of rst_n, with the flag set before the reset
+    for (int offset = 0; offset < 5; offset++) begin
+      for (int access = 1; access < 3; access++) begin
+        set_clip_flag();
+        rst_n = 1'b0;
+        wait_status(32'h2);
+        clip_reset_trial(1'b1, 0, offset, status_seen, refused, cycles_taken, taken);
+        wait_status(32'h0);
+        rst_n = 1'b0;
+        wait_status(32'h2);
+        clip_reset_trial(1'b1, access, offset, read_data, refused, cycles_taken, taken);
+        refuse_at_take = status_seen[1];
+        $display("[%s] rst_n released, CLIP %s taken %0d ring edges on: STATUS 0x%0h, %s 0x%0h after %0d cycles",
+                 test_name, access == 1 ? "read" : "clear", offset, status_seen, refused ? "ring_err" : "ring_ack",
+                 read_data, cycles_taken);
+        if (refuse_at_take && !(refused && cycles_taken == plain_cycles_ring)) begin
+          fail($sformatf("CLIP %s with STATUS 0x%0h: %s after %0d cycles, expected ring_err after %0d",
+                         access == 1 ? "read" : "clear", status_seen, refused ? "ring_err" : "ring_ack", cycles_taken,
+                         plain_cycles_ring));
+        end
+        if (!refuse_at_take && refused) begin
+          fail($sformatf("CLIP %s with the core out of reset (STATUS 0x%0h): ring_err",
+                         access == 1 ? "read" : "clear", status_seen));
+        end
+        if (access == 2) begin
+          check_clear_answer(refuse_at_take, $sformatf("taken %0d ring edges after rst_n rose", offset));
+        end
+        if (!refuse_at_take && access == 1 && read_data !== 32'h0) begin
+          fail($sformatf("CLIP read after a core reset returned 0x%08h", read_data));
+        end
+        if (!refuse_at_take && access == 1) begin
+          judge_clip(taken, read_data);
+        end
+        wait_status(32'h0);
+        cycles(20);
+      end
+    end
+    $display("[%s] CLIP accesses checked across the release of rst_n", test_name);
+
+    // rst_n alone among clipped blocks
+    sample_pool = every_sample;
+    cycles(40);
+    repeat (6) @(posedge ring_clk);
+    expect_clip(32'h1, "among clipped blocks");
+    @(negedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    $display("[%s] rst_n asserted at %0.3f ns among clipped blocks", test_name, $realtime);
+    sample_pool = quiet_samples;
+    repeat (2) @(posedge ring_clk);
+    read_register(STATUS, 32'h2, 1'b0, 32'h2);
+    read_register(CLIP, 32'h0, 1'b1);
+    write_register(CLIP, 32'h1, 1'b1);
+    write_register(CLIP, 32'h0, 1'b1);
+    @(negedge clk);
+    #(0.2 * period_ns);
+    rst_n = 1'b1;
+    $display("[%s] rst_n released at %0.3f ns", test_name, $realtime);
+    wait_status(32'h0);
+    expect_clip(32'h0, "after a core reset among clipped blocks");
+    sample_pool = every_sample;
+    cycles(40);
+    repeat (6) @(posedge ring_clk);
+    expect_clip(32'h1, "among clipped blocks after the core reset");
+    sample_pool = quiet_samples;
+    cycles(20);
+
+    // ring_rst_n alone with the flag set, and a read that stands through it
+    set_clip_flag();
+    stand_clip(1'b0, 32'h0);
+    ring_reset_pulse(3.0);
+    finish_standing(read_data, refused, answer_edge, answered);
+    $display("[%s] CLIP read standing through the ring reset: %s 0x%0h at edge %0d after release", test_name,
+             refused ? "ring_err" : "ring_ack", read_data, answer_edge);
+    if (refused || read_data !== 32'h1 || answer_edge != 3) begin
+      fail($sformatf("CLIP read standing through a ring reset: %s 0x%08h at edge %0d, expected ring_ack 0x1 at edge 3",
+                     refused ? "ring_err" : "ring_ack", read_data, answer_edge));
+    end
+    if (!refused) begin
+      judge_clip(answered, read_data);
+    end
+    expect_clip(32'h1, "after a ring reset");
+    read_register(CONTROL, 32'h1);
+
+    // ring_rst_n during a clear, with a clear that stands through it
+    // The abandoned clear may or may not have cleared the flag, so the standing clear is judged by the read after it.
+    for (int offset = 0; offset < 3; offset++) begin
+      apply_control(3'b000);
+      cycles(30);
+      set_clip_flag();
+      stand_clip(1'b1, 32'h1);
+      @(posedge ring_clk);
+      taken = $realtime;
+      for (int n = 0; n < offset; n++) begin
+        @(negedge ring_clk);
+        if (ring_ack || ring_err) begin
+          fail("CLIP clear answered before the core could acknowledge it");
+        end
+        @(posedge ring_clk);
+      end
+      ring_reset_pulse(1.0 + 2.0 * offset);
+      if (clip_must_after < $realtime) begin
+        clip_must_after = $realtime;
+      end
+      finish_standing(read_data, refused, answer_edge, answered);
+      $display("[%s] ring_rst_n %0d ring edges after a clear was taken, standing clear: %s at edge %0d after release",
+               test_name, offset, refused ? "ring_err" : "ring_ack", answer_edge);
+      if (refused || answer_edge < 6) begin
+        fail($sformatf("CLIP clear standing through a ring reset: %s at edge %0d, expected ring_ack from edge 6",
+                       refused ? "ring_err" : "ring_ack", answer_edge));
+      end else begin
+        note_clear(ring_release_time, answered);
+      end
+      expect_clip(32'h0, "after a clear that stood through a ring reset");
+    end
+    apply_control(3'b000);
+    cycles(30);
+    flush();
+    report_clip();
+  endtask
+
   // Main
 
   initial begin
@@ -1546,6 +2574,9 @@ module lin_top_tb;
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
       "sign_switch": run_sign_switch();
+      "clip": run_clip();
+      "clip_clear": run_clip_clear();
+      "clip_reset": run_clip_reset();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_bench();
