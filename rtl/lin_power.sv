// Branch squares and cubes

module lin_power
  import lin_pkg::*;
(
  input  logic                         clk,
  input  logic                         advance,
  input  logic                         scan_en,
  input  word_t [BRANCHES-1:0]         filter,
  input  sideband_t                    sideband_in,
  output logic signed [WORD_WIDTH+1:0] second_order,
  output word_t [1:0]                  cube,
  output sample_t                      sample_out,
  output logic                         bypass_out
);

  // Branches 0 and 1 end in a square, branches 2 and 3 in a cube
  localparam int FIRST_CUBE = 2;

  // Q2.11 times Q2.11 gives 22 fraction bits, rounded to 11
  localparam int ROUND_SHIFT = 11;

  // Squares that do not saturate come from 13 bits and stay below 2^24
  localparam int SQUARE_BITS = WORD_WIDTH - 1;
  localparam int SQUARE_WIDTH = ROUND_SHIFT + WORD_WIDTH - 1;
  localparam int CUBE_WIDTH = 2 * WORD_WIDTH - 1;

  // Squares need one row per bit and a constant row, cubes one row per square bit
  localparam int SQUARE_ROWS = SQUARE_BITS + 1;
  localparam int CUBE_ROWS = WORD_WIDTH;
  localparam int SUM_ROWS = 5;

  logic [BRANCHES-1:0]                 product_clk;
  word_t [1:0]                         product_filter;
  sideband_t                           product_sideband;
  logic [BRANCHES-1:0][WORD_WIDTH-2:0] square_next;

  logic                                second_order_clk;
  logic [1:0][WORD_WIDTH-2:0]          second_order_square;
  sideband_t                           square_sideband;

  logic                                third_order_clk;
  logic [1:0][WORD_WIDTH-2:0]          third_order_square;
  word_t [1:0]                         third_order_filter;

  logic                                cube_product_clk;
  word_t [1:0]                         cube_next;

  rows_t                               sum_rows;
  // verilator lint_off UNUSEDSIGNAL
  rows_t                               sum_reduced;
  // verilator lint_on UNUSEDSIGNAL
  logic                                delay_clk;
  logic [1:0][WORD_WIDTH+1:0]          second_order_rows;
  sample_t                             delay_sample;
  logic                                delay_bypass;

  logic                                output_clk;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_square
    rows_t                   rows;
    // verilator lint_off UNUSEDSIGNAL
    rows_t                   reduced;
    // verilator lint_on UNUSEDSIGNAL
    logic [WORD_WIDTH-1:0]   value;
    logic [TREE_WIDTH-1:0]   pair_row;
    logic [TREE_WIDTH-1:0]   sign_row;
    logic                    overflow_next;
    logic [SQUARE_WIDTH-1:0] sum_row;
    logic [SQUARE_WIDTH-1:0] carry_row;
    logic                    overflow;
    logic [SQUARE_WIDTH-1:0] total;

    assign value = filter[b];

    // Detect squares that saturate
    // A square saturates exactly when the filter output lies outside -4095 to
    // 4095, so the decision needs only the filter output and is registered
    // beside the partial square.
    assign overflow_next = value[WORD_WIDTH-1] ? (~value[WORD_WIDTH-2] | (value[WORD_WIDTH-3:0] == '0))
                                               : value[WORD_WIDTH-2];

    // Form the partial products of the square of the low 13 bits
    // They equal the filter output whenever the square does not saturate.
    // Each pair of bits below the sign appears once at double weight. The
    // sign bit weighs -2^12, so its products are inverted with a constant of
    // 2^13, and the other terms of 2^24 and 2^25 vanish modulo 2^24. The
    // constant row also rounds.
    always_comb begin
      rows = '0;
      sign_row = '0;
      for (int i = 0; i < SQUARE_BITS - 1; i++) begin
        pair_row = '0;
        pair_row[2*i] = value[i];
        for (int j = 0; j < SQUARE_BITS - 1; j++) begin
          if (j > i) begin
            pair_row[i+j+1] = value[i] & value[j];
          end
        end
        rows[i] = pair_row;
        sign_row[i+SQUARE_BITS] = ~(value[SQUARE_BITS-1] & value[i]);
      end
      rows[SQUARE_BITS-1] = sign_row;
      rows[SQUARE_BITS] = TREE_WIDTH'(2 ** SQUARE_BITS + 2 ** (ROUND_SHIFT - 1));
    end

    // Reduce to sum and carry rows
    assign reduced = compress(rows, SQUARE_ROWS, 2);

    // Carry-save registers, one gate per branch
    lin_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (product_clk[b])
    );

    always_ff @(posedge product_clk[b]) begin
      sum_row <= reduced[0][SQUARE_WIDTH-1:0];
      carry_row <= reduced[1][SQUARE_WIDTH-1:0];
      overflow <= overflow_next;
    end

    // Cube branches keep their filter output on the same gate
    if (b >= FIRST_CUBE) begin : g_filter
      word_t filter_q;

      always_ff @(posedge product_clk[b]) begin
        filter_q <= filter[b];
      end

      assign product_filter[b-FIRST_CUBE] = filter_q;
    end

    // Add, round and saturate
    assign total = sum_row + carry_row;
    assign square_next[b] = overflow ? '1 : (WORD_WIDTH - 1)'(total >> ROUND_SHIFT);
  end

  // Sample and tags share the branch 0 gate
  always_ff @(posedge product_clk[0]) begin
    product_sideband <= sideband_in;
  end

  // Square registers of branches 0 and 1
  lin_clock_gate u_second_order_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (second_order_clk)
  );

  always_ff @(posedge second_order_clk) begin
    second_order_square <= square_next[1:0];
    square_sideband <= product_sideband;
  end

  // Square and filter registers of branches 2 and 3
  lin_clock_gate u_third_order_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (third_order_clk)
  );

  always_ff @(posedge third_order_clk) begin
    third_order_square <= square_next[3:2];
    third_order_filter <= product_filter;
  end

  // Partial cube registers
  lin_clock_gate u_cube_product_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (cube_product_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_cube
    rows_t                        rows;
    // verilator lint_off UNUSEDSIGNAL
    rows_t                        reduced;
    // verilator lint_on UNUSEDSIGNAL
    logic [TREE_WIDTH-1:0]        constant_row;
    logic [WORD_WIDTH-1:0]        selected;
    logic [CUBE_WIDTH-1:0]        sum_row;
    logic [CUBE_WIDTH-1:0]        carry_row;
    logic signed [CUBE_WIDTH-1:0] total;

    // Form the partial products of the cube
    // Each square bit selects the signed filter output, whose sign extension
    // is replaced by an inverted sign bit and a constant.
    always_comb begin
      rows = '0;
      constant_row = TREE_WIDTH'(2 ** (ROUND_SHIFT - 1));
      for (int i = 0; i < WORD_WIDTH - 1; i++) begin
        selected = third_order_filter[c] & {WORD_WIDTH{third_order_square[c][i]}};
        rows[i] = TREE_WIDTH'({~selected[WORD_WIDTH-1], selected[WORD_WIDTH-2:0]}) << i;
        constant_row = constant_row - (TREE_WIDTH'(1) << (i + WORD_WIDTH - 1));
      end
      rows[CUBE_ROWS-1] = constant_row;
    end

    // Reduce to sum and carry rows
    assign reduced = compress(rows, CUBE_ROWS, 2);

    always_ff @(posedge cube_product_clk) begin
      sum_row <= reduced[0][CUBE_WIDTH-1:0];
      carry_row <= reduced[1][CUBE_WIDTH-1:0];
    end

    // Add, round and saturate
    assign total = sum_row + carry_row;
    assign cube_next[c] = saturate_word(32'(total >>> ROUND_SHIFT));
  end

  // Add the signed squares to the sample while the cubes are formed
  // This leaves three terms for the result stage instead of five, and the sum
  // needs two bits more than a word. A negated square is its complement plus
  // one, and the ones enter as single-bit rows. The sum is completed in the
  // next stage, beside the cube adders.
  always_comb begin
    sum_rows = '0;
    sum_rows[0] = TREE_WIDTH'(square_sideband.sample);
    sum_rows[1] = TREE_WIDTH'(second_order_square[0]) ^ {TREE_WIDTH{square_sideband.sign[0]}};
    sum_rows[2] = TREE_WIDTH'(second_order_square[1]) ^ {TREE_WIDTH{square_sideband.sign[1]}};
    sum_rows[3] = TREE_WIDTH'(square_sideband.sign[0]);
    sum_rows[4] = TREE_WIDTH'(square_sideband.sign[1]);
  end

  assign sum_reduced = compress(sum_rows, SUM_ROWS, 2);

  // Second-order sum registers, in carry-save form
  lin_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    second_order_rows[0] <= sum_reduced[0][WORD_WIDTH+1:0];
    second_order_rows[1] <= sum_reduced[1][WORD_WIDTH+1:0];
    delay_sample <= square_sideband.sample;
    delay_bypass <= square_sideband.bypass;
  end

  // Output registers, with the second-order sum completed
  lin_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    second_order <= second_order_rows[0] + second_order_rows[1];
    cube <= cube_next;
    sample_out <= delay_sample;
    bypass_out <= delay_bypass;
  end

endmodule
