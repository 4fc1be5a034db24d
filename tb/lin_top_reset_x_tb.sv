// Reset X check of lin_top, four-state

`timescale 1ns / 1ps

module lin_top_reset_x_tb;

  localparam real CLK_HALF = 0.4445;
  localparam real RING_HALF = 5.0;
  localparam integer RING_TIMEOUT = 64;
  localparam integer SHOWN = 5;

  // Design ports
  // Data inputs are unknown whenever their valid or request is low.
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [191:0] sample_in;
  reg sample_in_valid = 1'b0;
  reg [15:0] tune_in;
  wire [223:0] sample_out;
  wire sample_out_valid;
  reg ring_clk = 1'b0;
  reg ring_rst_n = 1'b0;
  reg ring_req = 1'b0;
  reg ring_write;
  reg [7:0] ring_addr;
  reg [31:0] ring_wdata;
  wire ring_ack;
  wire ring_err;
  wire [31:0] ring_rdata;
  reg scan_en = 1'b0;
  reg [16:0] scan_in = 17'h0;
  wire [16:0] scan_out;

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

  // Clocks, asynchronous to each other
  always #(CLK_HALF) clk = !clk;

  initial begin
    #2.3;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // Watchdog
  initial begin
    #40000.0;
    $display("reset_x: watchdog expired at %0.3f ns", $realtime);
    $finish;
  end

  // Output monitor, by check
  integer check = -1;
  integer samples [0:2];
  integer unknown [0:2];
  integer unanswered [0:2];
  integer blocks = 0;
  integer outputs = 0;

  initial begin
    for (integer n = 0; n < 3; n = n + 1) begin
      samples[n] = 0;
      unknown[n] = 0;
      unanswered[n] = 0;
    end
  end

  task sample_outputs(input [8*8-1:0] domain);
    begin
      if (check >= 0) begin
        samples[check] = samples[check] + 1;
        if (^{sample_out_valid, ring_ack, ring_err, ring_rdata} === 1'bx) begin
          unknown[check] = unknown[check] + 1;
          if (unknown[check] <= SHOWN) begin
            $display("X %0.3f ns at %0s: sample_out_valid %b ring_ack %b ring_err %b ring_rdata %h", $realtime,
                     domain, sample_out_valid, ring_ack, ring_err, ring_rdata);
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    sample_outputs("clk");
    if (sample_in_valid === 1'b1) begin
      blocks = blocks + 1;
    end
    if (sample_out_valid === 1'b1) begin
      outputs = outputs + 1;
    end
  end

  always @(negedge ring_clk) begin
    sample_outputs("ring_clk");
  end

  // Block stream, valid on about 70% of cycles
  integer seed = 7;
  reg streaming = 1'b0;

  always @(negedge clk) begin
    if (streaming && {$random(seed)} % 100 < 70) begin
      sample_in_valid <= 1'b1;
      sample_in <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
      tune_in <= $random(seed);
    end else begin
      sample_in_valid <= 1'b0;
      sample_in <= {192{1'bx}};
      tune_in <= {16{1'bx}};
    end
  end

  // Ring master
  task ring_present(input write, input [7:0] address, input [31:0] data);
    begin
      @(posedge ring_clk);
      ring_req <= 1'b1;
      ring_write <= write;
      ring_addr <= address;
      ring_wdata <= data;
    end
  endtask

  task ring_wait;
    integer waited;
    begin
      waited = 0;
      while (waited < RING_TIMEOUT && ring_ack !== 1'b1 && ring_err !== 1'b1) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      if (waited == RING_TIMEOUT) begin
        unanswered[check] = unanswered[check] + 1;
        $display("reset_x: ring transfer to 0x%02h unanswered at %0.3f ns", ring_addr, $realtime);
      end
      @(posedge ring_clk);
      ring_req <= 1'b0;
      ring_write <= 1'bx;
      ring_addr <= 8'hxx;
      ring_wdata <= 32'hxxxx_xxxx;
    end
  endtask

  task ring_transfer(input write, input [7:0] address, input [31:0] data);
    begin
      ring_present(write, address, data);
      @(negedge ring_clk);
      ring_wait;
    end
  endtask

  // Register and table accesses, with refused ones among them
  task ring_session;
    begin
      ring_transfer(1'b0, 8'h00, 32'h0);
      ring_transfer(1'b0, 8'h01, 32'h0);
      ring_transfer(1'b1, 8'h02, 32'h0000_0121);
      ring_transfer(1'b1, 8'h04, 32'h1234_5678);
      ring_transfer(1'b1, 8'h05, 32'h9ABC_DEF0);
      ring_transfer(1'b1, 8'h06, 32'h0F1E_2D3C);
      ring_transfer(1'b1, 8'h07, 32'h4B5A_6978);
      ring_transfer(1'b1, 8'h03, 32'h1);
      ring_transfer(1'b1, 8'h03, 32'h2);
      ring_transfer(1'b0, 8'h08, 32'h0);
      ring_transfer(1'b0, 8'h0B, 32'h0);
      ring_transfer(1'b0, 8'h03, 32'h0);
      ring_transfer(1'b1, 8'h00, 32'h7);
      ring_transfer(1'b1, 8'h00, 32'h1);
      ring_transfer(1'b0, 8'h02, 32'h0);
    end
  endtask

  task report(input integer index, input [8*10-1:0] name);
    begin
      if (samples[index] < 200 || unknown[index] != 0 || unanswered[index] != 0) begin
        $display("CHECK %0s FAIL %0d of %0d samples unknown, %0d ring transfers unanswered", name, unknown[index],
                 samples[index], unanswered[index]);
      end else begin
        $display("CHECK %0s PASS %0d samples known", name, samples[index]);
      end
    end
  endtask

  // Main sequence
  initial begin
    ring_write = 1'bx;
    ring_addr = 8'hxx;
    ring_wdata = 32'hxxxx_xxxx;
    sample_in = {192{1'bx}};
    tune_in = {16{1'bx}};

    // Assert both resets from power-up, release the ring first
    repeat (4) @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    check = 0;
    $display("reset_x: both resets released at %0.3f ns", $realtime);

    // Idle, then traffic
    repeat (300) @(posedge clk);
    streaming = 1'b1;
    ring_session;
    repeat (100) @(posedge clk);
    $display("reset_x: %0d blocks in, %0d blocks out by %0.3f ns", blocks, outputs, $realtime);

    // Core reset alone, with a table write in flight
    ring_transfer(1'b1, 8'h02, 32'h0000_0233);
    ring_present(1'b1, 8'h03, 32'h1);
    @(posedge ring_clk);
    #2.0;
    check = 1;
    rst_n = 1'b0;
    $display("reset_x: rst_n asserted at %0.3f ns", $realtime);
    ring_wait;
    repeat (6) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    $display("reset_x: rst_n released at %0.3f ns", $realtime);
    ring_session;
    repeat (300) @(posedge clk);
    $display("reset_x: %0d blocks in, %0d blocks out by %0.3f ns", blocks, outputs, $realtime);

    // Ring reset alone, with a table read in flight and a read standing through it
    ring_present(1'b1, 8'h03, 32'h2);
    @(posedge ring_clk);
    #1.0;
    check = 2;
    ring_rst_n = 1'b0;
    $display("reset_x: ring_rst_n asserted at %0.3f ns", $realtime);
    @(posedge ring_clk);
    ring_req <= 1'b1;
    ring_write <= 1'b0;
    ring_addr <= 8'h00;
    repeat (3) @(posedge ring_clk);
    #4.0;
    ring_rst_n = 1'b1;
    $display("reset_x: ring_rst_n released at %0.3f ns", $realtime);
    ring_wait;
    ring_session;
    repeat (300) @(posedge clk);
    $display("reset_x: %0d blocks in, %0d blocks out by %0.3f ns", blocks, outputs, $realtime);

    report(0, "power_up");
    report(1, "core_reset");
    report(2, "ring_reset");
    $finish;
  end

endmodule
