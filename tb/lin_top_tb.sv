// Linearizer top-level testbench

`timescale 1ns / 1ps

module lin_top_tb;

  localparam int TAPS = lin_pkg::TAPS;
  localparam int PHASES = 16;
  localparam int HISTORY = 256;
  localparam int SLOTS = 64;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_VECTORS = 1024;
  localparam int RING_TIMEOUT = 64;
  localparam int ERROR_LIMIT = 40;

  // Ring register addresses
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] TABLE_ADDR = 8'h02;
  localparam logic [7:0] TABLE_CMD = 8'h03;
  localparam logic [7:0] TABLE_WDATA0 = 8'h04;
  localparam logic [7:0] TABLE_RDATA0 = 8'h08;

  typedef enum int {IDLE, RANDOM, VECTORS, DIRECTED} stimulus_t;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [191:0] sample_in = '0;
  logic sample_in_valid = 1'b0;
  logic [15:0] tune_in = '0;
  logic [223:0] sample_out;
  logic sample_out_valid;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_req = 1'b0;
  logic ring_write = 1'b0;
  logic [7:0] ring_addr = '0;
  logic [31:0] ring_wdata = '0;
  logic ring_ack;
  logic ring_err;
  logic [31:0] ring_rdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  lin_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_in(sample_in),
    .sample_in_valid(sample_in_valid),
    .tune_in(tune_in),
    .sample_out(sample_out),
    .sample_out_valid(sample_out_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_req(ring_req),
    .ring_write(ring_write),
    .ring_addr(ring_addr),
    .ring_wdata(ring_wdata),
    .ring_ack(ring_ack),
    .ring_err(ring_err),
    .ring_rdata(ring_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.889;
  int errors = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Last rising edge of clk
  longint clk_edges = 0;
  realtime edge_times [HISTORY];
  int edges_since_release = 0;
  bit edge_reset = 1'b0;
  bit edge_accepted = 1'b0;
  logic [191:0] edge_samples = '0;
  logic [15:0] edge_tune = '0;
  int edge_vector = -1;

  // Stimulus
  stimulus_t stimulus = IDLE;
  int valid_percent = 100;
  longint random_cycles = 0;
  longint dropped_cycles = 0;
  logic [7:0] tune_set [$];
  int presented_vector = -1;
  logic [439:0] vectors [MAX_VECTORS];
  int vector_count = 0;
  int vector_next = 0;
  bit vector_hold = 1'b0;
  int vector_checked = 0;
  logic [207:0] directed_blocks [$];

  // Scoreboard, by block number since the last core reset
  logic [223:0] slot_old [SLOTS];
  logic [223:0] slot_new [SLOTS];
  bit slot_ambiguous [SLOTS];
  int slot_event [SLOTS];
  longint slot_edge [SLOTS];
  longint slot_serial [SLOTS];
  logic [15:0] slot_tune [SLOTS];
  logic [191:0] slot_samples [SLOTS];
  int slot_vector [SLOTS];
  int block_count = 0;
  longint block_serial = 0;
  bit previous_accepted = 1'b0;
  int previous_index = 0;
  logic [191:0] previous_samples = '0;
  bit have_output = 1'b0;
  logic [223:0] last_output = '0;
  int reset_edges = 0;
  bit core_judge = 1'b0;
  longint outputs_checked = 0;
  longint bypassed_checked = 0;
  longint corrected_checked = 0;
  int latency_min = 1000000;
  int latency_max = 0;

  // Throughput window
  bit measuring = 1'b0;
  longint measured_cycles = 0;
  longint measured_outputs = 0;

  // CONTROL changes, as {sign1, sign0, bypass} at the edge that raised ring_ack
  realtime event_time [MAX_EVENTS];
  logic [2:0] event_old [MAX_EVENTS];
  logic [2:0] event_new [MAX_EVENTS];
  bit event_switched [MAX_EVENTS];
  longint event_first_block [MAX_EVENTS];
  longint event_last_block [MAX_EVENTS];
  longint event_switch_block [MAX_EVENTS];
  int event_count = 0;
  logic [2:0] control_model = 3'b001;

  // Ring register models and table copy
  logic [9:0] table_addr_model = '0;
  logic [31:0] wdata_model [4];
  logic [31:0] rdata_model [4];
  logic [127:0] table_model [3][256];
  bit table_known [3][256];
  logic [127:0] table_file [768];

  // Ring master and monitor state
  bit ring_busy = 1'b0;
  logic ring_busy_write = 1'b0;
  logic [7:0] ring_busy_address = '0;
  logic [31:0] ring_busy_data = '0;
  realtime ring_end_time = -1.0;
  int ring_edges_since_release = 0;
  bit ring_edge_reset = 1'b0;
  bit ring_judge = 1'b0;
  logic last_answer = 1'b0;

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    end
  endfunction

  task automatic finish_bench();
    $display("[%s] %0d outputs checked (%0d corrected, %0d bypassed), %0d CONTROL changes, %0d errors",
             test_name, outputs_checked, corrected_checked, bypassed_checked, event_count, errors);
    if (errors == 0 && outputs_checked == 0) begin
      fail("no output was checked");
    end
    if (errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Random numbers
  // The generator is the bench's own, so that a seed gives the same stimulus in every simulator.

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [191:0] random_block();
    logic [191:0] block;
    for (int phase = 0; phase < PHASES; phase++) begin
      block[12*phase +: 12] = 12'(random32());
    end
    return block;
  endfunction

  function automatic logic [15:0] random_tune();
    logic [7:0] address;
    address = tune_set[random_below(tune_set.size())];
    return {address, 8'(random32())};
  endfunction

  // Linearizer arithmetic

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      return int'(high);
    end
    if (value < low) begin
      return int'(low);
    end
    return int'(value);
  endfunction

  function automatic int interpolate(int intercept, int slope, int fraction);
    return saturate((longint'(intercept) * 256 + longint'(slope) * fraction + 128) >>> 8, 12);
  endfunction

  function automatic int filter_output(int coefficient [4], int window [4]);
    longint total = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      total += longint'(coefficient[tap]) * window[tap];
    end
    return saturate((total + 512) >>> 10, 14);
  endfunction

  function automatic int square(int f);
    return saturate((longint'(f) * f + 1024) >>> 11, 14);
  endfunction

  function automatic int cube(int q, int f);
    return saturate((longint'(q) * f + 1024) >>> 11, 14);
  endfunction

  function automatic int signed_square(int q, bit sign);
    return sign ? saturate(-longint'(q), 14) : q;
  endfunction

  function automatic logic [383:0] table_word(logic [7:0] address);
    return {table_model[2][address], table_model[1][address], table_model[0][address]};
  endfunction

  function automatic int sample_of(logic [191:0] block, int phase);
    return int'($signed(block[12*phase +: 12]));
  endfunction

  function automatic logic [223:0] bypass_block(logic [191:0] current);
    logic [223:0] result;
    for (int phase = 0; phase < PHASES; phase++) begin
      result[14*phase +: 14] = {{2{current[12*phase + 11]}}, current[12*phase +: 12]};
    end
    return result;
  endfunction

  function automatic logic [223:0] correct_block(logic [191:0] previous, logic [191:0] current, logic [15:0] tune,
                                                 logic [1:0] signs);
    logic [383:0] word;
    int coefficient [16];
    int joined [32];
    int taps [4];
    int window [4];
    int outputs [4];
    int f;
    int q;
    logic [223:0] result;

    // Interpolate the coefficients
    word = table_word(tune[15:8]);
    for (int k = 0; k < 16; k++) begin
      coefficient[k] = interpolate(int'($signed(word[24*k +: 12])), int'($signed(word[24*k + 12 +: 12])),
                                   int'(tune[7:0]));
    end

    // Join the previous and the current block
    for (int phase = 0; phase < PHASES; phase++) begin
      joined[phase] = sample_of(previous, phase);
      joined[PHASES + phase] = sample_of(current, phase);
    end

    // Run the four branches of every phase
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int j = 0; j < 4; j++) begin
        window[j] = joined[PHASES + phase - j];
      end
      for (int branch = 0; branch < 4; branch++) begin
        for (int j = 0; j < 4; j++) begin
          taps[j] = coefficient[4*branch + j];
        end
        f = filter_output(taps, window);
        q = square(f);
        outputs[branch] = branch < 2 ? signed_square(q, signs[branch]) : cube(q, f);
      end
      result[14*phase +: 14] = 14'(saturate(longint'(window[0]) + outputs[0] + outputs[1] + outputs[2] + outputs[3], 14));
    end
    return result;
  endfunction

  function automatic logic [223:0] block_result(logic [2:0] control, logic [191:0] previous, logic [191:0] current,
                                                logic [15:0] tune);
    if (control[0]) begin
      return bypass_block(current);
    end
    for (int sram = 0; sram < 3; sram++) begin
      if (!table_known[sram][tune[15:8]]) begin
        fail($sformatf("bench: a corrected block reads table address 0x%02h, which was never loaded", tune[15:8]));
      end
    end
    return correct_block(previous, current, tune, control[2:1]);
  endfunction

  // CONTROL changes and their windows

  function automatic void add_event(logic [2:0] value);
    if (value == control_model) begin
      return;
    end
    if (event_count == MAX_EVENTS) begin
      fail("bench: too many CONTROL changes");
      return;
    end
    event_time[event_count] = $realtime;
    event_old[event_count] = control_model;
    event_new[event_count] = value;
    event_switched[event_count] = 1'b0;
    event_first_block[event_count] = -1;
    event_last_block[event_count] = -1;
    event_switch_block[event_count] = -1;
    event_count++;
    control_model = value;
  endfunction

  // Count clk edges after a time, up to 3
  function automatic int edges_after(realtime time_ns, longint edge_number);
    int count = 0;
    longint k = edge_number;
    while (count < 3 && k > 0 && k > edge_number - HISTORY + 1 && edge_times[int'(k % HISTORY)] > time_ns) begin
      count++;
      k--;
    end
    return count;
  endfunction

  // Find the settings that a block may use
  // A block accepted before T uses the old setting, one accepted at or after the third clk edge after T
  // the new one, and one in between may use either.
  function automatic void classify(longint edge_number, output logic [2:0] setting_old, output logic [2:0] setting_new,
                                   output bit ambiguous, output int index);
    realtime accepted_at;
    int e;
    accepted_at = edge_times[int'(edge_number % HISTORY)];
    e = event_count - 1;
    while (e >= 0 && event_time[e] > accepted_at) begin
      e--;
    end
    setting_old = e >= 0 ? event_new[e] : 3'b001;
    setting_new = setting_old;
    ambiguous = 1'b0;
    index = e;
    if (e >= 0 && edges_after(event_time[e], edge_number) < 3) begin
      ambiguous = 1'b1;
      setting_old = event_old[e];
      if (e >= 1 && edges_after(event_time[e - 1], edge_number) < 3) begin
        fail("bench: two CONTROL windows overlap");
      end
    end
  endfunction

  // Scoreboard

  function automatic void accept_block();
    int slot;
    logic [2:0] setting_old;
    logic [2:0] setting_new;
    bit ambiguous;
    int index;
    logic [439:0] line;

    slot = block_count % SLOTS;
    classify(clk_edges, setting_old, setting_new, ambiguous, index);
    slot_old[slot] = block_result(setting_old, previous_samples, edge_samples, edge_tune);
    slot_new[slot] = ambiguous ? block_result(setting_new, previous_samples, edge_samples, edge_tune) : slot_old[slot];
    slot_ambiguous[slot] = ambiguous;
    slot_event[slot] = index;
    slot_edge[slot] = clk_edges;
    slot_serial[slot] = block_serial;
    slot_tune[slot] = edge_tune;
    slot_samples[slot] = edge_samples;
    slot_vector[slot] = edge_vector;
    if (ambiguous) begin
      if (event_first_block[index] < 0) begin
        event_first_block[index] = block_serial;
      end
      event_last_block[index] = block_serial;
    end

    // Cross-check with the reference model
    if (edge_vector >= 0) begin
      line = vectors[edge_vector];
      if (!ambiguous && setting_old == line[434:432]) begin
        vector_checked++;
        if (slot_old[slot] !== line[223:0]) begin
          fail($sformatf("bench: scoreboard and reference model disagree on vector %0d: %h against %h",
                         edge_vector, slot_old[slot], line[223:0]));
        end
      end
    end

    previous_samples = edge_samples;
    previous_accepted = 1'b1;
    previous_index = block_count;
    block_count++;
    block_serial++;
  endfunction

  function automatic string phase_differences(logic [223:0] actual, logic [223:0] expected);
    string text = "";
    int shown = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (actual[14*phase +: 14] !== expected[14*phase +: 14] && shown < 4) begin
        text = {text, $sformatf(" phase %0d expected %0d got %0d;", phase, $signed(expected[14*phase +: 14]),
                                $signed(actual[14*phase +: 14]))};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic void check_block(int slot);
    logic [223:0] actual;
    bit match_old;
    bit match_new;
    int e;
    int latency;
    actual = sample_out;
    e = slot_event[slot];
    match_old = actual === slot_old[slot];
    match_new = actual === slot_new[slot];
    outputs_checked++;

    if (!slot_ambiguous[slot]) begin
      if (!match_new) begin
        fail($sformatf("output of block %0d (tune 0x%04h, CONTROL change %0d) mismatches:%s", slot_serial[slot],
                       slot_tune[slot], e, phase_differences(actual, slot_new[slot])));
      end
      if (e >= 0 && !event_switched[e] && event_old[e] != event_new[e]) begin
        event_switched[e] = 1'b1;
        event_switch_block[e] = slot_serial[slot];
      end
    end else if (!match_old && !match_new) begin
      fail($sformatf("output of block %0d in the window of CONTROL change %0d (%03b to %03b) matches neither setting:%s",
                     slot_serial[slot], e, event_old[e], event_new[e], phase_differences(actual, slot_new[slot])));
    end else if (match_new && !match_old) begin
      if (!event_switched[e]) begin
        event_switched[e] = 1'b1;
        event_switch_block[e] = slot_serial[slot];
      end
    end else if (match_old && !match_new && event_switched[e]) begin
      fail($sformatf("block %0d returns to the old setting of CONTROL change %0d after block %0d switched",
                     slot_serial[slot], e, event_switch_block[e]));
    end

    if (actual === bypass_block(slot_samples[slot])) begin
      bypassed_checked++;
    end else begin
      corrected_checked++;
    end

    // Measure the port-to-port latency of vector blocks
    latency = int'(clk_edges - slot_edge[slot]) + 1;
    if (slot_vector[slot] >= 0 && latency < latency_min) begin
      latency_min = latency;
    end
    if (slot_vector[slot] >= 0 && latency > latency_max) begin
      latency_max = latency;
    end
  endfunction

  // Check the outputs of the last edge, then record its block
  function automatic void process_edge();
    bit due;
    if (edge_reset) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        core_judge = 1'b1;
      end
      if (core_judge && sample_out_valid !== 1'b0) begin
        fail($sformatf("sample_out_valid is %b in core reset", sample_out_valid));
      end
      block_count = 0;
      previous_accepted = 1'b0;
      previous_samples = '0;
      have_output = 1'b0;
      return;
    end
    reset_edges = 0;

    if (core_judge) begin
      due = previous_accepted && previous_index >= 12;
      if (sample_out_valid !== due) begin
        fail($sformatf("sample_out_valid is %b, expected %b (accepted at the edge before: %b, block %0d since reset)",
                       sample_out_valid, due, previous_accepted, previous_index));
      end
      if (due) begin
        check_block((previous_index - 12) % SLOTS);
        have_output = 1'b1;
        last_output = sample_out;
      end else if (have_output && sample_out !== last_output) begin
        fail("sample_out changed without a valid output");
      end
      if (measuring) begin
        measured_cycles++;
        measured_outputs += sample_out_valid === 1'b1 ? 1 : 0;
      end
    end

    if (edge_accepted) begin
      accept_block();
    end else begin
      previous_accepted = 1'b0;
    end
  endfunction

  // Present the next block
  function automatic void drive_next();
    logic [439:0] line;
    presented_vector = -1;
    case (stimulus)
      RANDOM: begin
        sample_in_valid = random_below(100) < valid_percent;
        sample_in = random_block();
        tune_in = random_tune();
        random_cycles++;
        dropped_cycles += sample_in_valid ? 0 : 1;
      end
      // Random blocks follow the last vector without a gap
      VECTORS: begin
        line = vectors[vector_next];
        if (vector_next >= vector_count) begin
          sample_in_valid = 1'b1;
          sample_in = random_block();
          tune_in = random_tune();
        end else if (!vector_hold && line[434:432] == control_model) begin
          sample_in_valid = 1'b1;
          tune_in = line[431:416];
          sample_in = line[415:224];
          presented_vector = vector_next;
          vector_next++;
        end else begin
          sample_in_valid = 1'b0;
        end
      end
      DIRECTED: begin
        sample_in_valid = directed_blocks.size() != 0;
        if (sample_in_valid) begin
          {tune_in, sample_in} = directed_blocks.pop_front();
        end
      end
      default: begin
        sample_in_valid = 1'b0;
        sample_in = random_block();
        tune_in = 16'(random32());
      end
    endcase
  endfunction

  always @(posedge clk) begin
    clk_edges++;
    edge_times[int'(clk_edges % HISTORY)] = $realtime;
    if (!rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
    edge_reset = !rst_n;
    edge_accepted = rst_n && edges_since_release >= 3 && sample_in_valid;
    edge_samples = sample_in;
    edge_tune = tune_in;
    edge_vector = presented_vector;
  end

  always @(negedge clk) begin
    process_edge();
    drive_next();
    if (errors >= ERROR_LIMIT) begin
      finish_bench();
    end
  end

  // Ring monitor

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_since_release = 0;
      ring_judge = 1'b1;
    end else if (ring_edges_since_release < 1000) begin
      ring_edges_since_release++;
    end
    ring_edge_reset = !ring_rst_n;
  end

  always @(negedge ring_clk) begin
    if (ring_judge) begin
      if (ring_ack === 1'b1 && ring_err === 1'b1) begin
        fail("ring_ack and ring_err are high together");
      end
      if ((ring_ack || ring_err) && last_answer) begin
        fail("ring answer lasts more than one cycle");
      end
      if ((ring_ack || ring_err) && (ring_edge_reset || ring_edges_since_release < 3)) begin
        fail($sformatf("ring answer %0d edges after the ring reset ended (reset now %b)", ring_edges_since_release,
                       ring_edge_reset));
      end
      if ((ring_ack || ring_err) && !ring_busy) begin
        fail("ring answer without a request");
      end
      if (ring_ack !== 1'b0 && ring_ack !== 1'b1 || ring_err !== 1'b0 && ring_err !== 1'b1) begin
        fail("ring_ack or ring_err is unknown");
      end
      if (ring_rdata !== 32'h0 && !(ring_ack === 1'b1 && ring_busy && !ring_busy_write)) begin
        fail($sformatf("ring_rdata is 0x%08h outside a read answer", ring_rdata));
      end
      last_answer = ring_ack || ring_err;
    end
  end

  // A CONTROL write takes effect at the edge that raises ring_ack
  always @(posedge ring_ack) begin
    if (ring_busy && ring_busy_write && ring_busy_address == CONTROL && ring_rst_n) begin
      add_event(ring_busy_data[2:0]);
    end
  end

  // Ring master

  task automatic ring_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit refused, output int cycles);
    // Present at the edge that ended the last answer, else at the next edge
    if ($realtime != ring_end_time) begin
      @(posedge ring_clk);
    end
    ring_req <= 1'b1;
    ring_write <= write;
    ring_addr <= address;
    ring_wdata <= data;
    ring_busy = 1'b1;
    ring_busy_write = write;
    ring_busy_address = address;
    ring_busy_data = data;

    // Wait for the answer
    cycles = 0;
    refused = 1'b1;
    read_data = '0;
    forever begin
      @(negedge ring_clk);
      cycles++;
      if (ring_ack || ring_err) begin
        read_data = ring_rdata;
        refused = ring_err;
        break;
      end
      if (cycles == RING_TIMEOUT) begin
        fail($sformatf("ring %s of 0x%02h has no answer after %0d cycles", write ? "write" : "read", address, cycles));
        break;
      end
    end

    // End at the edge that ends the answer cycle
    @(posedge ring_clk);
    ring_req <= 1'b0;
    ring_busy = 1'b0;
    ring_end_time = $realtime;
  endtask

  function automatic bit control_write_refused(logic [2:0] value);
    return !control_model[0] && value[2:1] != control_model[2:1];
  endfunction

  task automatic ring_write_check(input logic [7:0] address, input logic [31:0] data, input bit expect_refused,
                                  output int cycles);
    logic [31:0] read_data;
    bit refused;
    ring_transfer(1'b1, address, data, read_data, refused, cycles);
    if (refused != expect_refused) begin
      fail($sformatf("ring write of 0x%08h to 0x%02h: %s, expected %s", data, address,
                     refused ? "ring_err" : "ring_ack", expect_refused ? "ring_err" : "ring_ack"));
    end
    if (!refused) begin
      case (address)
        TABLE_ADDR: table_addr_model = data[9:0];
        TABLE_WDATA0, TABLE_WDATA0 + 8'd1, TABLE_WDATA0 + 8'd2, TABLE_WDATA0 + 8'd3:
          wdata_model[address - TABLE_WDATA0] = data;
        default: ;
      endcase
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input bit expect_refused = 1'b0);
    int cycles;
    ring_write_check(address, data, expect_refused, cycles);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input bit expect_refused = 1'b0,
                               input logic [31:0] mask = '1);
    logic [31:0] read_data;
    bit refused;
    int cycles;
    ring_transfer(1'b0, address, 32'h0, read_data, refused, cycles);
    if (refused != expect_refused) begin
      fail($sformatf("ring read of 0x%02h: %s, expected %s", address, refused ? "ring_err" : "ring_ack",
                     expect_refused ? "ring_err" : "ring_ack"));
    end else if (!refused && (read_data & mask) !== (expected & mask)) begin
      fail($sformatf("ring read of 0x%02h returned 0x%08h, expected 0x%08h (mask 0x%08h)", address, read_data,
                     expected, mask));
    end
  endtask

  task automatic write_control(input logic [2:0] value, output int cycles);
    ring_write_check(CONTROL, {29'h0, value}, control_write_refused(value), cycles);
  endtask

  // Move CONTROL to a value, through bypass where the signs change
  task automatic apply_control(input logic [2:0] value);
    int cycles;
    if (control_model != value && !control_model[0]) begin
      write_control({control_model[2:1], 1'b1}, cycles);
    end
    if (control_model != value) begin
      write_control(value, cycles);
    end
  endtask

  task automatic table_command(input logic [31:0] command, input bit expect_refused);
    int cycles;
    ring_write_check(TABLE_CMD, command, expect_refused, cycles);
    if (!expect_refused && command == 32'd1) begin
      table_model[table_addr_model[9:8]][table_addr_model[7:0]] = {wdata_model[3], wdata_model[2], wdata_model[1],
                                                                    wdata_model[0]};
      table_known[table_addr_model[9:8]][table_addr_model[7:0]] = 1'b1;
    end
    if (!expect_refused && command == 32'd2) begin
      for (int i = 0; i < 4; i++) begin
        rdata_model[i] = table_model[table_addr_model[9:8]][table_addr_model[7:0]][32*i +: 32];
      end
    end
  endtask

  task automatic table_write(input int sram, input int address, input logic [127:0] word);
    write_register(TABLE_ADDR, {22'h0, 2'(sram), 8'(address)});
    for (int i = 0; i < 4; i++) begin
      if (wdata_model[i] !== word[32*i +: 32]) begin
        write_register(TABLE_WDATA0 + 8'(i), word[32*i +: 32]);
      end
    end
    table_command(32'd1, 1'b0);
  endtask

  task automatic table_read_check(input int sram, input int address, input logic [127:0] expected);
    write_register(TABLE_ADDR, {22'h0, 2'(sram), 8'(address)});
    table_command(32'd2, 1'b0);
    for (int i = 0; i < 4; i++) begin
      read_register(TABLE_RDATA0 + 8'(i), expected[32*i +: 32]);
    end
  endtask

  // Files

  task automatic read_table_file();
    for (int i = 0; i < 768; i++) begin
      table_file[i] = {4{32'hDEAD_BEEF}};
    end
    $readmemh("tests/cases/table.hex", table_file);
    for (int i = 0; i < 768; i++) begin
      if (table_file[i] === {4{32'hDEAD_BEEF}}) begin
        fail($sformatf("tests/cases/table.hex has no line %0d", i));
        finish_bench();
      end
    end
  endtask

  task automatic read_vectors(input string path);
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][439:436] != 4'h0 && vectors[vector_count] != '1) begin
      if (vectors[vector_count][439:436] != 4'(TAPS)) begin
        fail($sformatf("%s was generated for %0d taps, lin_pkg::TAPS is %0d (run tests/cases/gen_vectors.py)", path,
                       vectors[vector_count][439:436], TAPS));
        finish_bench();
      end
      vector_count++;
    end
    if (vector_count == 0 || vector_count == MAX_VECTORS || vectors[vector_count] != '1) begin
      fail($sformatf("%s has no end marker after %0d vectors", path, vector_count));
      finish_bench();
    end
    $display("[%s] %0d vectors read from %s", test_name, vector_count, path);
  endtask

  task automatic load_from_file(input int first, input int count, input int stride);
    int address;
    for (int n = 0; n < count; n++) begin
      address = (first + n * stride) % 256;
      for (int sram = 0; sram < 3; sram++) begin
        table_write(sram, address, table_file[256*sram + address]);
      end
      tune_set.push_back(8'(address));
      if (count > 16 && (n + 1) % 64 == 0) begin
        $display("[%s] %0d of %0d table addresses loaded", test_name, n + 1, count);
      end
    end
    $display("[%s] table loaded at %0d addresses by %0.1f ns", test_name, count, $realtime);
  endtask

  // Run steps

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic stream(input int count, input int percent);
    valid_percent = percent;
    stimulus = RANDOM;
    cycles(count);
    stimulus = IDLE;
  endtask

  task automatic flush();
    stream(16, 100);
    cycles(4);
  endtask

  // Wait until STATUS reads a value, with a bound
  task automatic wait_status(input logic [31:0] expected);
    logic [31:0] read_data;
    bit refused;
    int cycles_taken;
    for (int n = 0; n < 12; n++) begin
      ring_transfer(1'b0, STATUS, 32'h0, read_data, refused, cycles_taken);
      if (!refused && read_data === expected) begin
        return;
      end
    end
    fail($sformatf("STATUS does not read 0x%08h within 12 reads", expected));
  endtask

  // Find a ring edge with room for rst_n to change after the last clk edge before it
  // Returns 15 ns ahead of that edge, with its distance from that clk edge.
  task automatic find_reset_phase(output realtime edge_time, output realtime gap);
    realtime clk_period;
    realtime last_clk;
    clk_period = real'(int'(period_ns * 1000.0)) / 1000.0;
    forever begin
      @(negedge ring_clk);
      last_clk = edge_times[int'(clk_edges % HISTORY)];
      edge_time = $realtime + 15.0;
      gap = edge_time - (last_clk + $floor((edge_time - last_clk) / clk_period) * clk_period);
      if (gap >= 0.2 && gap <= clk_period - 0.1) begin
        return;
      end
    end
  endtask

  // Change rst_n near a ring edge, with a transfer taken offset ring edges later
  // An assertion falls between the ring edge and the clk edge before it. A release falls so that the ring edge comes
  // between the second and the third clk edge after it.
  task automatic reset_trial(input bit releasing, input bit command, input int offset, output logic [31:0] read_data,
                             output bit refused, output int cycles_taken);
    realtime edge_time;
    realtime gap;
    realtime change_time;
    realtime clk_period;
    clk_period = real'(int'(period_ns * 1000.0)) / 1000.0;
    find_reset_phase(edge_time, gap);
    change_time = releasing ? edge_time - gap - 1.5 * clk_period : edge_time - gap / 2.0;
    fork
      begin
        #(change_time - $realtime);
        rst_n = releasing;
      end
      begin
        #(10.0 * offset);
        if (command) begin
          ring_transfer(1'b1, TABLE_CMD, 32'd2, read_data, refused, cycles_taken);
        end else begin
          ring_transfer(1'b0, STATUS, 32'h0, read_data, refused, cycles_taken);
        end
      end
    join
  endtask

  // Issue table reads at each ring edge across the core reset synchronizers
  // Each offset runs twice from the same phase, once reading STATUS and once writing TABLE_CMD, so that the command
  // is judged by what STATUS shows at the edge that takes it. STATUS may read 0x3 for one cycle as the core enters
  // reset, because its two bits cross on their own synchronizers.
  task automatic table_command_sweep(input bit releasing);
    logic [31:0] status_seen;
    logic [31:0] read_data;
    bit refused;
    int cycles_taken;
    int plain_cycles;
    bit refuse_at_take;
    int reset_seen;
    int ready_seen;

    // Time a plain read
    wait_status(32'h1);
    @(negedge ring_clk);
    ring_transfer(1'b0, STATUS, 32'h0, read_data, refused, plain_cycles);

    reset_seen = 0;
    ready_seen = 0;
    for (int offset = 0; offset < 5; offset++) begin
      if (releasing) begin
        rst_n = 1'b0;
        wait_status(32'h2);
      end else begin
        wait_status(32'h1);
      end
      reset_trial(releasing, 1'b0, offset, status_seen, refused, cycles_taken);
      if (refused || cycles_taken != plain_cycles) begin
        fail($sformatf("STATUS read at offset %0d: refused %b after %0d cycles", offset, refused, cycles_taken));
      end
      reset_seen += status_seen[1] ? 1 : 0;
      ready_seen += status_seen == 32'h1 ? 1 : 0;
      if (!releasing) begin
        cycles(4);
        rst_n = 1'b1;
        wait_status(32'h1);
      end else begin
        wait_status(32'h1);
        rst_n = 1'b0;
        wait_status(32'h2);
      end

      reset_trial(releasing, 1'b1, offset, read_data, refused, cycles_taken);
      refuse_at_take = status_seen[1] || !status_seen[0];
      $display("[%s] rst_n %s, TABLE_CMD taken %0d ring edges on: STATUS 0x%0h, %s after %0d cycles", test_name,
               releasing ? "released" : "asserted", offset, status_seen, refused ? "ring_err" : "ring_ack",
               cycles_taken);
      if (refuse_at_take && !(refused && cycles_taken == plain_cycles)) begin
        fail($sformatf("TABLE_CMD with STATUS 0x%0h: %s after %0d cycles, expected ring_err after %0d", status_seen,
                       refused ? "ring_err" : "ring_ack", cycles_taken, plain_cycles));
      end
      if (!refuse_at_take && refused == releasing) begin
        fail($sformatf("TABLE_CMD with STATUS 0x%0h and the core %s reset: %s", status_seen,
                       releasing ? "out of" : "in", refused ? "ring_err" : "ring_ack"));
      end
      if (!refused) begin
        for (int i = 0; i < 4; i++) begin
          rdata_model[i] = table_model[table_addr_model[9:8]][table_addr_model[7:0]][32*i +: 32];
        end
      end
      if (!releasing) begin
        cycles(4);
        rst_n = 1'b1;
      end
    end
    wait_status(32'h1);

    // Check that both sides of the crossing were seen
    if (reset_seen == 0 || ready_seen == 0) begin
      fail($sformatf("the STATUS reads missed one side of the core reset (%0d in reset, %0d ready)", reset_seen,
                     ready_seen));
    end
    for (int i = 0; i < 4; i++) begin
      read_register(TABLE_RDATA0 + 8'(i), rdata_model[i]);
    end
  endtask

  task automatic run_vectors();
    vector_next = 0;
    vector_checked = 0;
    stimulus = VECTORS;
    while (vector_next < vector_count) begin
      @(negedge clk);
      if (vector_next < vector_count && vectors[vector_next][434:432] != control_model) begin
        vector_hold = 1'b1;
        $display("[%s] vector %0d: CONTROL %03b to %03b", test_name, vector_next, control_model,
                 vectors[vector_next][434:432]);
        apply_control(vectors[vector_next][434:432]);
        cycles(4);
        vector_hold = 1'b0;
      end
    end
    cycles(16);
    stimulus = IDLE;
    cycles(4);
  endtask

  task automatic report_events();
    for (int e = 0; e < event_count; e++) begin
      if (event_first_block[e] < 0) begin
        $display("[%s] CONTROL %03b to %03b at %0.1f ns: no block in the window", test_name, event_old[e], event_new[e],
                 event_time[e]);
      end else begin
        $display("[%s] CONTROL %03b to %03b at %0.1f ns: window blocks %0d to %0d, switch at block %0d", test_name,
                 event_old[e], event_new[e], event_time[e], event_first_block[e], event_last_block[e],
                 event_switch_block[e]);
      end
    end
  endtask

  task automatic start_run();
    for (int i = 0; i < 4; i++) begin
      wdata_model[i] = '0;
      rdata_model[i] = '0;
    end
    for (int sram = 0; sram < 3; sram++) begin
      for (int address = 0; address < 256; address++) begin
        table_known[sram][address] = 1'b0;
        table_model[sram][address] = '0;
      end
    end

    // Reset both domains, release the ring first
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    @(negedge clk);
    #(0.2 * period_ns);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    read_register(CONTROL, 32'h1);
    $display("[%s] reset done at %0.1f ns", test_name, $realtime);
  endtask

  // Runs

  // Sustained stream, also the activity for power
  task automatic run_workload();
    longint start_edge;
    real ratio;
    read_table_file();
    load_from_file(8'h11, 8, 37);
    apply_control(3'b010);
    cycles(4);

    $display("FIGURE workload_start_ns %0.1f", $realtime);
    valid_percent = 100;
    stimulus = RANDOM;
    cycles(100);
    measuring = 1'b1;
    for (int n = 0; n < 3; n++) begin
      cycles(1000);
      $display("[%s] %0d outputs checked", test_name, outputs_checked);
    end
    measuring = 1'b0;
    stimulus = IDLE;
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    ratio = real'(measured_outputs) / real'(measured_cycles);
    $display("FIGURE blocks_per_cycle %0.4f", ratio);
    if (measured_outputs != measured_cycles) begin
      fail($sformatf("%0d valid outputs in %0d cycles of an unbroken stream", measured_outputs, measured_cycles));
    end
    cycles(4);
  endtask

  // Tuning word sweep over every address and fraction
  task automatic run_sweep();
    int tune_latency;
    read_table_file();
    read_vectors("tests/cases/sweep.hex");
    load_from_file(0, 256, 1);
    run_vectors();
    if (vector_checked != vector_count) begin
      fail($sformatf("only %0d of %0d vectors were compared with the reference model", vector_checked, vector_count));
    end

    // The tile's coefficient registers take the tuning word 8 cycles before the output register (edges 6 and 14),
    // so the tuning-word latency is the port-to-port latency less 8.
    if (latency_min != latency_max) begin
      fail($sformatf("latency varies from %0d to %0d cycles in an unbroken stream", latency_min, latency_max));
    end
    tune_latency = latency_max - 8;
    $display("[%s] port-to-port latency %0d cycles", test_name, latency_max);
    $display("FIGURE tune_latency_cycles %0d", tune_latency);
    if (tune_latency > 8) begin
      fail($sformatf("tuning-word latency %0d cycles is over 8", tune_latency));
    end
  endtask

  // Valid dropped on a random 30% of cycles
  task automatic run_gaps();
    read_table_file();
    load_from_file(8'h05 + 8'(seed), 8, 29);
    apply_control({2'(seed), 1'b0});
    cycles(4);
    stream(700, 70);
    $display("[%s] %0d outputs checked", test_name, outputs_checked);
    stream(1, 100);
    cycles(40);
    stream(700, 70);
    $display("[%s] valid dropped on %0d of %0d random cycles, and on 40 cycles in a row", test_name, dropped_cycles,
             random_cycles);
    flush();
  endtask

  // Ring registers, table loading and the bypass switch
  task automatic run_bypass();
    logic [127:0] word;
    logic [127:0] reloaded;
    int addresses [6];
    int plain_cycles;
    int cycles_taken;

    // Reset values
    read_register(STATUS, 32'h1);
    read_register(TABLE_ADDR, 32'h0);
    for (int i = 0; i < 4; i++) begin
      read_register(TABLE_WDATA0 + 8'(i), 32'h0);
      read_register(TABLE_RDATA0 + 8'(i), 32'h0);
    end

    // Refused accesses change nothing
    read_register(TABLE_CMD, 32'h0, 1'b1);
    write_register(STATUS, 32'h3, 1'b1);
    write_register(TABLE_RDATA0, 32'h1234_5678, 1'b1);
    write_register(TABLE_RDATA0 + 8'd3, 32'hFFFF_FFFF, 1'b1);
    read_register(8'h0C, 32'h0, 1'b1);
    write_register(8'h0C, 32'h1, 1'b1);
    read_register(8'h80, 32'h0, 1'b1);
    write_register(8'hFF, 32'h6, 1'b1);
    for (int bit_index = 4; bit_index < 8; bit_index++) begin
      read_register(8'(1 << bit_index) | STATUS, 32'h0, 1'b1);
      write_register(8'(1 << bit_index) | CONTROL, 32'h6, 1'b1);
      write_register(8'(1 << bit_index) | TABLE_CMD, 32'h1, 1'b1);
    end
    read_register(TABLE_RDATA0, 32'h0);
    read_register(TABLE_RDATA0 + 8'd3, 32'h0);
    read_register(CONTROL, 32'h1);

    // Unused bits
    write_register(TABLE_ADDR, 32'hFFFF_FFFF);
    read_register(TABLE_ADDR, 32'h3FF);
    write_register(CONTROL, 32'hFFFF_FFF9);
    read_register(CONTROL, 32'h1);
    write_register(TABLE_WDATA0 + 8'd2, 32'hA5C3_0F96);
    read_register(TABLE_WDATA0 + 8'd2, 32'hA5C3_0F96);
    $display("[%s] register checks done", test_name);

    // Load before the first block
    // Coefficient 7 of address 0x3F gets the slope 0x800 (SRAM 1, bits 63:52), to be reloaded as 0x001 later.
    addresses = '{8'h00, 8'h3F, 8'h40, 8'h9C, 8'hC0, 8'hFF};
    foreach (addresses[n]) begin
      for (int sram = 0; sram < 3; sram++) begin
        word = {random32(), random32(), random32(), random32()};
        if (n == 1 && sram == 1) begin
          word[63:52] = 12'h800;
        end
        table_write(sram, addresses[n], word);
      end
      tune_set.push_back(8'(addresses[n]));
    end
    foreach (addresses[n]) begin
      for (int sram = 0; sram < 3; sram++) begin
        table_read_check(sram, addresses[n], table_model[sram][addresses[n]]);
      end
    end
    $display("[%s] table loaded and read back", test_name);

    // Refuse bad table commands
    write_register(TABLE_ADDR, {22'h0, 2'd3, 8'h40});
    table_command(32'd1, 1'b1);
    write_register(TABLE_ADDR, {22'h0, 2'd0, 8'h40});
    write_register(TABLE_WDATA0, 32'h0BAD_0BAD);
    table_command(32'd0, 1'b1);
    table_command(32'd3, 1'b1);
    table_read_check(0, 8'h40, table_model[0][8'h40]);

    // Load and read back among bypassed blocks
    valid_percent = 100;
    stimulus = RANDOM;
    cycles(50);
    table_write(2, 8'h9C, {random32(), random32(), random32(), random32()});
    table_read_check(2, 8'h9C, table_model[2][8'h9C]);
    cycles(20);

    // Write signs, then clear bypass
    write_control(3'b101, plain_cycles);
    $display("[%s] CONTROL write answered in %0d cycles", test_name, plain_cycles);
    cycles(20);
    write_control(3'b100, cycles_taken);
    if (cycles_taken != plain_cycles) begin
      fail($sformatf("clearing bypass took %0d cycles, a plain CONTROL write %0d", cycles_taken, plain_cycles));
    end
    cycles(30);
    read_register(STATUS, 32'h0);

    // Refuse a sign change and table commands
    write_register(CONTROL, 32'h2, 1'b1);
    read_register(CONTROL, 32'h4);
    write_register(TABLE_ADDR, {22'h0, 2'd1, 8'hC0});
    write_register(TABLE_WDATA0 + 8'd1, 32'h7777_7777);
    table_command(32'd1, 1'b1);
    table_command(32'd2, 1'b1);
    cycles(200);

    // Set bypass and reload the slope
    write_control(3'b101, cycles_taken);
    if (cycles_taken != plain_cycles) begin
      fail($sformatf("setting bypass took %0d cycles, a plain CONTROL write %0d", cycles_taken, plain_cycles));
    end
    cycles(30);
    read_register(STATUS, 32'h1);
    table_read_check(1, 8'hC0, table_model[1][8'hC0]);
    reloaded = table_model[1][8'h3F] & {random32(), random32(), random32(), random32()};
    reloaded[63:52] = 12'h001;
    table_write(1, 8'h3F, reloaded);
    table_read_check(1, 8'h3F, reloaded);
    cycles(20);

    // Change signs and clear bypass in one write
    write_control(3'b010, cycles_taken);
    if (cycles_taken != plain_cycles + 1) begin
      fail($sformatf("the sign-then-bypass write took %0d cycles, expected %0d", cycles_taken, plain_cycles + 1));
    end
    tune_set = '{8'h3F, 8'h3F, 8'hC0, 8'h00};
    cycles(300);
    flush();
    report_events();
  endtask

  // Saturation and rounding edges
  task automatic run_saturation();
    read_table_file();
    read_vectors("tests/cases/saturation.hex");
    load_from_file(8'hF0, 16, 1);
    run_vectors();
    if (vector_checked != vector_count) begin
      fail($sformatf("only %0d of %0d vectors were compared with the reference model", vector_checked, vector_count));
    end
    run_rounding_edges();
  endtask

  // Filter sums on a rounding edge
  // Every coefficient is 1023 and the window of one phase adds up to 1536, so that every filter sum of that phase,
  // with its rounding constant, is exactly 1535 * 1024. Each pair of taps in turn gets two odd samples, so that a
  // lowest bit lost anywhere in a filter's adder tree lowers its output by one.
  task automatic run_rounding_edges();
    logic [383:0] word;
    int joined [2 * PHASES];
    logic [191:0] blocks [2];
    logic [15:0] tune;
    int base;
    int targets;

    // Load the word among bypassed blocks
    // A block held in the SRAM stage during a table access leaves bypassed, so blocks flow until every block in
    // the pipeline carries the bypass tag.
    valid_percent = 100;
    stimulus = RANDOM;
    apply_control(3'b001);
    cycles(30);
    for (int k = 0; k < 16; k++) begin
      word[24*k +: 24] = {12'h000, 12'h3FF};
    end
    for (int sram = 0; sram < 3; sram++) begin
      table_write(sram, 8'h80, word[128*sram +: 128]);
    end
    stimulus = IDLE;
    apply_control(3'b000);
    cycles(4);

    // Queue a previous and a current block for every phase and pair of taps
    base = 1536 / TAPS;
    targets = 0;
    for (int first = 0; first < TAPS; first++) begin
      for (int second = first + 1; second < TAPS; second++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          joined = '{default: 0};
          for (int j = 0; j < TAPS; j++) begin
            joined[PHASES + phase - j] = base + (j == first ? 1 : 0) - (j == second ? 1 : 0);
          end
          for (int n = 0; n < 2 * PHASES; n++) begin
            blocks[n / PHASES][12 * (n % PHASES) +: 12] = 12'(joined[n]);
          end
          tune = {8'h80, 8'(random32())};
          directed_blocks.push_back({tune, blocks[0]});
          directed_blocks.push_back({tune, blocks[1]});
          targets++;
        end
      end
    end

    stimulus = DIRECTED;
    while (directed_blocks.size() != 0) begin
      cycles(1);
    end
    flush();
    $display("[%s] %0d filter windows on a rounding edge", test_name, targets);
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    int cycles_taken;
    read_table_file();
    load_from_file(8'h21, 8, 31);
    apply_control(3'b110);
    cycles(4);
    valid_percent = 100;
    stimulus = RANDOM;
    cycles(150);

    // Reset with blocks still presented
    #(0.3 * period_ns);
    rst_n = 1'b0;
    $display("[%s] rst_n asserted at %0.3f ns", test_name, $realtime);
    repeat (2) @(posedge ring_clk);
    read_register(STATUS, 32'h2, 1'b0, 32'h2);
    write_register(TABLE_ADDR, {22'h0, 2'd0, 8'h21});
    table_command(32'd1, 1'b1);
    write_control(3'b111, cycles_taken);
    repeat (2) @(posedge ring_clk);
    read_register(STATUS, 32'h2, 1'b0, 32'h2);
    table_command(32'd1, 1'b1);
    table_command(32'd2, 1'b1);
    write_control(3'b110, cycles_taken);
    @(negedge clk);
    #(0.2 * period_ns);
    rst_n = 1'b1;
    $display("[%s] rst_n released at %0.3f ns", test_name, $realtime);
    cycles(200);
    read_register(STATUS, 32'h0);

    // Reset briefly in a stream with gaps
    valid_percent = 70;
    cycles(100);
    #(0.6 * period_ns);
    rst_n = 1'b0;
    cycles(2);
    #(0.1 * period_ns);
    rst_n = 1'b1;
    cycles(150);

    // Reset while a table write is in flight
    // The word may or may not be written then, so the bench forgets it and loads it again.
    apply_control(3'b111);
    cycles(10);
    write_register(TABLE_ADDR, {22'h0, 2'd2, 8'h21});
    write_register(TABLE_WDATA0, random32());
    fork
      table_command(32'd1, 1'b1);
      begin
        @(posedge ring_clk);
        #2.0;
        rst_n = 1'b0;
        $display("[%s] rst_n asserted at %0.3f ns, with TABLE_CMD taken", test_name, $realtime);
      end
    join
    table_known[2][8'h21] = 1'b0;
    @(negedge clk);
    #(0.2 * period_ns);
    rst_n = 1'b1;
    cycles(20);
    table_write(2, 8'h21, table_file[512 + 8'h21]);
    table_read_check(2, 8'h21, table_file[512 + 8'h21]);

    // Table commands across the reset synchronizers
    write_register(TABLE_ADDR, {22'h0, 2'd1, 8'h21});
    table_command_sweep(1'b0);
    table_command_sweep(1'b1);
    $display("[%s] table commands checked across the assertion and release of rst_n", test_name);
    apply_control(3'b110);
    cycles(150);
    flush();
    report_events();
  endtask

  // Ring reset alone in mid-traffic
  task automatic run_ring_reset();
    int answer_edge;
    read_table_file();
    load_from_file(8'h33, 8, 17);
    table_read_check(2, 8'h33, table_model[2][8'h33]);
    write_register(TABLE_ADDR, {22'h0, 2'd1, 8'h5A});
    apply_control(3'b110);
    cycles(4);
    valid_percent = 100;
    stimulus = RANDOM;
    cycles(100);

    // Present a read, then reset before the node takes it
    @(posedge ring_clk);
    ring_req <= 1'b1;
    ring_write <= 1'b0;
    ring_addr <= CONTROL;
    ring_wdata <= '0;
    ring_busy = 1'b1;
    ring_busy_write = 1'b0;
    ring_busy_address = CONTROL;
    #3.0;
    ring_rst_n = 1'b0;
    $display("[%s] ring_rst_n asserted at %0.3f ns", test_name, $realtime);

    // Record bypass at the first edge and the signs at the next
    @(posedge ring_clk);
    add_event({control_model[2:1], 1'b1});
    @(posedge ring_clk);
    add_event(3'b001);
    table_addr_model = '0;
    for (int i = 0; i < 4; i++) begin
      wdata_model[i] = '0;
      rdata_model[i] = '0;
    end
    repeat (3) @(posedge ring_clk);
    #4.0;
    ring_rst_n = 1'b1;
    $display("[%s] ring_rst_n released at %0.3f ns", test_name, $realtime);

    // Wait for the standing read, due from the third edge
    answer_edge = 0;
    for (int n = 0; n < RING_TIMEOUT; n++) begin
      @(negedge ring_clk);
      if (ring_ack || ring_err) begin
        answer_edge = ring_edges_since_release;
        if (ring_err || ring_rdata !== 32'h1) begin
          fail($sformatf("first read after the ring reset: ring_err %b, ring_rdata 0x%08h", ring_err, ring_rdata));
        end
        break;
      end
    end
    if (answer_edge == 0) begin
      fail("no answer to the read that stood through the ring reset");
    end
    $display("[%s] read presented through the reset answered at edge %0d after release", test_name, answer_edge);
    @(posedge ring_clk);
    ring_req <= 1'b0;
    ring_busy = 1'b0;
    ring_end_time = $realtime;

    // Read the reset values
    read_register(CONTROL, 32'h1);
    read_register(TABLE_ADDR, 32'h0);
    for (int i = 0; i < 4; i++) begin
      read_register(TABLE_WDATA0 + 8'(i), 32'h0);
      read_register(TABLE_RDATA0 + 8'(i), 32'h0);
    end
    read_register(STATUS, 32'h1);
    cycles(100);

    // Resume correction
    apply_control(3'b110);
    cycles(150);
    flush();
    report_events();
  endtask

  // Sign change and bypass clear in one write
  task automatic run_sign_switch();
    logic [1:0] signs [5];
    int plain_cycles;
    int cycles_taken;
    bit changed;
    read_table_file();
    load_from_file(8'h47, 8, 23);
    valid_percent = 80;
    stimulus = RANDOM;
    cycles(30);
    write_control(3'b001, plain_cycles);
    signs = '{2'b11, 2'b01, 2'b01, 2'b10, 2'b00};
    foreach (signs[n]) begin
      changed = signs[n] != control_model[2:1];
      write_control({signs[n], 1'b0}, cycles_taken);
      if (cycles_taken != plain_cycles + (changed ? 1 : 0)) begin
        fail($sformatf("CONTROL write to %03b took %0d cycles, a plain write %0d", {signs[n], 1'b0}, cycles_taken,
                       plain_cycles));
      end
      cycles(60);
      write_control({signs[n], 1'b1}, cycles_taken);
      if (cycles_taken != plain_cycles) begin
        fail($sformatf("setting bypass took %0d cycles, a plain write %0d", cycles_taken, plain_cycles));
      end
      cycles(30);
    end
    flush();
    report_events();
  endtask

  // Main

  initial begin
    real watchdog_ns;
    int period_ps;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    for (int n = 0; n < 8; n++) begin
      void'(random32());
    end
    $display("[%s] seed %0d, clk period %0.3f ns, TAPS %0d", test_name, seed, period_ns, TAPS);

    // Clocks and watchdog
    period_ps = int'(period_ns * 1000.0);
    watchdog_ns = test_name == "sweep" ? 300000.0 : 60000.0;
    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0);
        clk = 1'b1;
        #((period_ps / 2) / 1000.0);
        clk = 1'b0;
      end
      begin
        #(2.3 + 0.7 * (seed % 5));
        forever begin
          #5.0;
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run has not ended after %0.0f ns", watchdog_ns));
        finish_bench();
      end
    join_none

    start_run();
    case (test_name)
      "workload": run_workload();
      "sweep": run_sweep();
      "gaps": run_gaps();
      "bypass": run_bypass();
      "saturation": run_saturation();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "sign_switch": run_sign_switch();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
