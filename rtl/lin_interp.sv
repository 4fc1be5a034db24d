// Coefficient interpolator

module lin_interp
  import lin_pkg::*;
  import lin_top_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   advance,
  input  logic                                   scan_en,
  input  logic [BRANCHES*TAPS*FIELD_WIDTH-1:0]   table_word,
  input  logic [FRACTION_WIDTH-1:0]              fraction,
  input  logic                                   tag_bypass_in,
  input  logic [1:0]                             tag_sign_in,
  output logic [BRANCHES*TAPS*COEF_WIDTH-1:0]    coef,
  output logic                                   tag_bypass,
  output logic [1:0]                             tag_sign
);

  localparam int COEFS = BRANCHES * TAPS;

  // Edge 4 holds intercept * 256 + 128 + slope * fraction in carry-save form
  // and edge 5 resolves it, so the carry chain never follows the multiplier
  // in one stage.
  localparam int TOTAL_WIDTH = COEF_WIDTH + FRACTION_WIDTH + 1;
  localparam int ROUNDED_WIDTH = TOTAL_WIDTH - FRACTION_WIDTH;
  localparam logic [FRACTION_WIDTH-1:0] HALF = FRACTION_WIDTH'(2 ** (FRACTION_WIDTH - 1));

  localparam int SET_WIDTH = 2 * TOTAL_WIDTH;
  localparam int STAGE4_WIDTH = COEFS * SET_WIDTH + 3;
  localparam int STAGE4_GROUPS = gate_groups(STAGE4_WIDTH);
  localparam int STAGE5_WIDTH = COEFS * COEF_WIDTH + 3;
  localparam int STAGE5_GROUPS = gate_groups(STAGE5_WIDTH);

  typedef logic [TOTAL_WIDTH-1:0] row_t;

  logic [COEFS*SET_WIDTH-1:0]   set_next;
  logic [STAGE4_WIDTH-1:0]      stage4_next;
  logic [STAGE4_WIDTH-1:0]      stage4;
  logic [COEFS*COEF_WIDTH-1:0]  coef_next;
  logic [STAGE5_WIDTH-1:0]      stage5_next;
  logic [STAGE5_WIDTH-1:0]      stage5;

  // Sum and carry outputs of a row of full adders
  function automatic row_t full_sum(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t full_carry(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  for (genvar i = 0; i < COEFS; i++) begin : gen_coef
    logic signed [COEF_WIDTH-1:0]     intercept;
    logic signed [COEF_WIDTH-1:0]     slope;
    row_t                             rows [FRACTION_WIDTH+1];
    row_t                             first [6];
    row_t                             second [4];
    row_t                             third [3];
    row_t                             sum;
    row_t                             carry;
    row_t                             sum_4;
    row_t                             carry_4;
    logic signed [TOTAL_WIDTH-1:0]    total;
    logic signed [ROUNDED_WIDTH-1:0]  rounded;
    logic                             negative;
    logic                             overflow;

    assign intercept = table_word[i * FIELD_WIDTH +: COEF_WIDTH];
    assign slope = table_word[i * FIELD_WIDTH + COEF_WIDTH +: COEF_WIDTH];

    // Form one partial product per fraction bit, and the rounded intercept
    for (genvar b = 0; b < FRACTION_WIDTH; b++) begin : gen_row
      assign rows[b] = fraction[b] ? row_t'(TOTAL_WIDTH'(slope) << b) : '0;
    end

    assign rows[FRACTION_WIDTH] = {intercept[COEF_WIDTH-1], intercept, HALF};

    // Reduce nine rows to two
    assign first[0] = full_sum(rows[0], rows[1], rows[2]);
    assign first[1] = full_carry(rows[0], rows[1], rows[2]);
    assign first[2] = full_sum(rows[3], rows[4], rows[5]);
    assign first[3] = full_carry(rows[3], rows[4], rows[5]);
    assign first[4] = full_sum(rows[6], rows[7], rows[8]);
    assign first[5] = full_carry(rows[6], rows[7], rows[8]);

    assign second[0] = full_sum(first[0], first[1], first[2]);
    assign second[1] = full_carry(first[0], first[1], first[2]);
    assign second[2] = full_sum(first[3], first[4], first[5]);
    assign second[3] = full_carry(first[3], first[4], first[5]);

    assign third[0] = full_sum(second[0], second[1], second[2]);
    assign third[1] = full_carry(second[0], second[1], second[2]);
    assign third[2] = second[3];

    assign sum = full_sum(third[0], third[1], third[2]);
    assign carry = full_carry(third[0], third[1], third[2]);
    assign set_next[i * SET_WIDTH +: SET_WIDTH] = {carry, sum};

    // Add sum and carry, round and saturate
    assign sum_4 = stage4[i * SET_WIDTH +: TOTAL_WIDTH];
    assign carry_4 = stage4[i * SET_WIDTH + TOTAL_WIDTH +: TOTAL_WIDTH];
    assign total = sum_4 + carry_4;
    assign rounded = ROUNDED_WIDTH'(total >>> FRACTION_WIDTH);
    assign negative = rounded[ROUNDED_WIDTH-1];
    assign overflow = rounded[ROUNDED_WIDTH-2] != negative;
    assign coef_next[i * COEF_WIDTH +: COEF_WIDTH] = overflow ? {negative, {(COEF_WIDTH - 1){!negative}}} : rounded[COEF_WIDTH-1:0];
  end

  // Edge 4 carry-save sums and tags
  assign stage4_next = {tag_sign_in, tag_bypass_in, set_next};

  for (genvar g = 0; g < STAGE4_GROUPS; g++) begin : gen_stage4
    localparam int LOW = g * GATE_GROUP_WIDTH;
    localparam int WIDTH = (g == STAGE4_GROUPS - 1) ? STAGE4_WIDTH - LOW : GATE_GROUP_WIDTH;

    logic             gated_clk;
    logic [WIDTH-1:0] value;

    lin_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= stage4_next[LOW +: WIDTH];
    end

    assign stage4[LOW +: WIDTH] = value;
  end

  // Edge 5 coefficients and tags, the broadcast source
  assign stage5_next = {stage4[STAGE4_WIDTH-1 -: 3], coef_next};

  for (genvar g = 0; g < STAGE5_GROUPS; g++) begin : gen_stage5
    localparam int LOW = g * GATE_GROUP_WIDTH;
    localparam int WIDTH = (g == STAGE5_GROUPS - 1) ? STAGE5_WIDTH - LOW : GATE_GROUP_WIDTH;

    logic             gated_clk;
    logic [WIDTH-1:0] value;

    lin_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= stage5_next[LOW +: WIDTH];
    end

    assign stage5[LOW +: WIDTH] = value;
  end

  assign coef = stage5[COEFS*COEF_WIDTH-1:0];
  assign tag_bypass = stage5[COEFS*COEF_WIDTH];
  assign tag_sign = stage5[STAGE5_WIDTH-1 -: 2];

endmodule
