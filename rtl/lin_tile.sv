// Linearizer tile

module lin_tile
  import lin_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 advance,
  input  logic [TAPS*SAMPLE_WIDTH-1:0]         window,
  input  logic [BRANCHES*TAPS*COEF_WIDTH-1:0]  coef,
  input  logic                                 tag_bypass,
  input  logic [1:0]                           tag_sign,
  output logic [WORD_WIDTH-1:0]                result,
  input  logic                                 scan_en,
  // Scan chains are stitched after synthesis, so scan_in is unread here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                           scan_out
);

  localparam int BRANCH_COEF_WIDTH = TAPS * COEF_WIDTH;

  logic [BRANCHES-1:0]                 coef_clk;
  logic                                input_clk;
  logic [BRANCHES*TAPS*COEF_WIDTH-1:0] coef_q;
  logic [TAPS*SAMPLE_WIDTH-1:0]        window_q;
  logic                                bypass_q;
  logic [1:0]                          sign_q;

  sideband_t                           input_sideband;
  word_t [BRANCHES-1:0]                filter;
  sideband_t                           filter_sideband;
  logic signed [WORD_WIDTH+1:0]        second_order;
  word_t [1:0]                         cube;
  sample_t                             power_sample;
  logic                                power_bypass;

  // Coefficient registers, one gate per branch
  for (genvar b = 0; b < BRANCHES; b++) begin : g_coef
    logic [BRANCH_COEF_WIDTH-1:0] branch_coef_q;

    lin_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (coef_clk[b])
    );

    always_ff @(posedge coef_clk[b]) begin
      branch_coef_q <= coef[b*BRANCH_COEF_WIDTH +: BRANCH_COEF_WIDTH];
    end

    assign coef_q[b*BRANCH_COEF_WIDTH +: BRANCH_COEF_WIDTH] = branch_coef_q;
  end

  // Window and tag registers
  lin_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    window_q <= window;
    bypass_q <= tag_bypass;
    sign_q <= tag_sign;
  end

  // The current sample x[n] travels with the tags
  assign input_sideband.sample = window_q[SAMPLE_WIDTH-1:0];
  assign input_sideband.bypass = bypass_q;
  assign input_sideband.sign = sign_q;

  // Branch filters
  lin_fir u_fir (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .coef         (coef_q),
    .window       (window_q),
    .sideband_in  (input_sideband),
    .filter       (filter),
    .sideband_out (filter_sideband)
  );

  // Squares and cubes
  lin_power u_power (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .filter       (filter),
    .sideband_in  (filter_sideband),
    .second_order (second_order),
    .cube         (cube),
    .sample_out   (power_sample),
    .bypass_out   (power_bypass)
  );

  // Final adder
  lin_sum u_sum (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .second_order (second_order),
    .cube         (cube),
    .sample       (power_sample),
    .bypass       (power_bypass),
    .result       (result)
  );

  // Tie off scan outputs until stitching
  assign scan_out = '0;

endmodule
