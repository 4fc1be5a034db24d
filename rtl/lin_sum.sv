// Tile result adder

module lin_sum
  import lin_pkg::*;
(
  input  logic                         clk,
  input  logic                         advance,
  input  logic                         scan_en,
  input  logic signed [WORD_WIDTH+1:0] second_order,
  input  word_t [1:0]                  cube,
  input  sample_t                      sample,
  input  logic                         bypass,
  output word_t                        result
);

  // The second-order sum and two cubes need three more bits than a word
  localparam int ROWS = 3;
  localparam int TOTAL_WIDTH = WORD_WIDTH + 3;

  rows_t                         rows;
  // verilator lint_off UNUSEDSIGNAL
  rows_t                         reduced;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [TOTAL_WIDTH-1:0] total;
  word_t                         result_next;
  logic                          result_clk;

  // Add the cubes to the second-order sum
  always_comb begin
    rows = '0;
    rows[0] = TREE_WIDTH'(second_order);
    rows[1] = TREE_WIDTH'(cube[0]);
    rows[2] = TREE_WIDTH'(cube[1]);
  end

  assign reduced = compress(rows, ROWS, 2);
  assign total = TOTAL_WIDTH'(reduced[0] + reduced[1]);

  // Saturate, or pass the sample in bypass
  assign result_next = bypass ? WORD_WIDTH'(sample) : saturate_word(32'(total));

  // Result register
  lin_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
