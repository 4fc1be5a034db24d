// Branch filters

module lin_fir
  import lin_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 advance,
  input  logic                                 scan_en,
  input  logic [BRANCHES*TAPS*COEF_WIDTH-1:0]  coef,
  input  logic [TAPS*SAMPLE_WIDTH-1:0]         window,
  input  sideband_t                            sideband_in,
  output word_t [BRANCHES-1:0]                 filter,
  output sideband_t                            sideband_out
);

  // Q1.10 times Q0.11 gives 21 fraction bits, rounded to 11
  localparam int SUM_WIDTH = COEF_WIDTH + SAMPLE_WIDTH + 2;
  localparam int ROUND_SHIFT = 10;

  // One row for each sample bit of each tap, and one constant row
  localparam int ROWS = TAPS * SAMPLE_WIDTH + 1;

  // The tree is split between the two stages at four rows
  localparam int PARTIAL_ROWS = 4;

  logic [BRANCHES-1:0][1:0] partial_clk;
  sideband_t                partial_sideband;
  word_t [BRANCHES-1:0]     filter_next;
  logic                     filter_clk;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    rows_t                                  rows;
    // verilator lint_off UNUSEDSIGNAL
    rows_t                                  partial;
    rows_t                                  reduced;
    // verilator lint_on UNUSEDSIGNAL
    logic [TREE_WIDTH-1:0]                  constant_row;
    logic [COEF_WIDTH-1:0]                  coefficient;
    logic [COEF_WIDTH-1:0]                  selected;
    logic [PARTIAL_ROWS-1:0][SUM_WIDTH-1:0] partial_q;
    rows_t                                  partial_rows;
    logic signed [SUM_WIDTH-1:0]            total;

    // Form the partial products of the taps
    // Sample bit 11 weighs -2^11, so its row is negated as ~row + 1.
    always_comb begin
      rows = '0;
      constant_row = TREE_WIDTH'(2 ** (ROUND_SHIFT - 1));
      for (int j = 0; j < TAPS; j++) begin
        coefficient = coef[COEF_WIDTH*(TAPS*b+j) +: COEF_WIDTH];
        for (int i = 0; i < SAMPLE_WIDTH; i++) begin
          selected = coefficient & {COEF_WIDTH{window[SAMPLE_WIDTH*j+i]}};
          if (i == SAMPLE_WIDTH - 1) begin
            selected = ~selected;
            constant_row = constant_row + (TREE_WIDTH'(1) << i);
          end
          rows[SAMPLE_WIDTH*j+i] = TREE_WIDTH'({~selected[COEF_WIDTH-1], selected[COEF_WIDTH-2:0]}) << i;
          constant_row = constant_row - (TREE_WIDTH'(1) << (i + COEF_WIDTH - 1));
        end
      end
      rows[ROWS-1] = constant_row;
    end

    // Reduce to four rows
    assign partial = compress(rows, ROWS, PARTIAL_ROWS);

    // Partial row registers, two gates per branch
    for (genvar g = 0; g < 2; g++) begin : g_partial
      logic [SUM_WIDTH-1:0] first_q;
      logic [SUM_WIDTH-1:0] second_q;

      lin_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (partial_clk[b][g])
      );

      always_ff @(posedge partial_clk[b][g]) begin
        first_q <= partial[2*g][SUM_WIDTH-1:0];
        second_q <= partial[2*g+1][SUM_WIDTH-1:0];
      end

      assign partial_q[2*g] = first_q;
      assign partial_q[2*g+1] = second_q;
    end

    // Reduce to two rows and add
    always_comb begin
      partial_rows = '0;
      for (int row = 0; row < PARTIAL_ROWS; row++) begin
        partial_rows[row] = TREE_WIDTH'(partial_q[row]);
      end
    end

    assign reduced = compress(partial_rows, PARTIAL_ROWS, 2);
    assign total = SUM_WIDTH'(reduced[0] + reduced[1]);

    // Round and saturate
    assign filter_next[b] = saturate_word(32'(total >>> ROUND_SHIFT));
  end

  // Sample and tags share a gate of branch 0
  always_ff @(posedge partial_clk[0][0]) begin
    partial_sideband <= sideband_in;
  end

  // Filter output registers
  lin_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter <= filter_next;
    sideband_out <= partial_sideband;
  end

endmodule
