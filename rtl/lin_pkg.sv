// Linearizer shared definitions

package lin_pkg;

  // Taps per branch filter, 4 or 3
  localparam int TAPS = 4;

  localparam int BRANCHES = 4;

  // Number formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int COEF_WIDTH = 12;
  localparam int WORD_WIDTH = 14;

  localparam logic signed [WORD_WIDTH-1:0] WORD_MAX = {1'b0, {(WORD_WIDTH - 1){1'b1}}};
  localparam logic signed [WORD_WIDTH-1:0] WORD_MIN = {1'b1, {(WORD_WIDTH - 1){1'b0}}};

  typedef logic signed [SAMPLE_WIDTH-1:0] sample_t;
  typedef logic signed [WORD_WIDTH-1:0] word_t;

  // Sample and tags that travel with a block through the tile
  typedef struct packed {
    sample_t    sample;
    logic       bypass;
    logic [1:0] sign;
  } sideband_t;

  // Saturate to the 14-bit result word
  // The value fits when all bits above the word equal its sign bit.
  function automatic word_t saturate_word(input logic signed [31:0] value);
    if (value[31:WORD_WIDTH-1] == '0 || value[31:WORD_WIDTH-1] == '1) begin
      return value[WORD_WIDTH-1:0];
    end
    if (value[31]) begin
      return WORD_MIN;
    end
    return WORD_MAX;
  endfunction

  // Carry-save adder trees
  // Operands are rows of a bit matrix that add modulo 2^TREE_WIDTH. Products
  // build their rows from partial products, with each sign extension replaced
  // by an inverted sign bit and a constant row.
  localparam int TREE_WIDTH = 32;
  localparam int TREE_ROWS = 64;
  localparam int TREE_LEVELS = 10;

  typedef logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows_t;

  // Reduce the first count rows to target rows with levels of 3:2 compressors
  function automatic rows_t compress(input rows_t rows, input int count, input int target);
    rows_t next;
    logic [TREE_WIDTH-1:0] first;
    logic [TREE_WIDTH-1:0] second;
    logic [TREE_WIDTH-1:0] third;
    int remaining;
    int groups;
    remaining = count;
    for (int level = 0; level < TREE_LEVELS; level++) begin
      if (remaining > target) begin
        next = '0;
        groups = remaining / 3;
        for (int group = 0; group < TREE_ROWS / 3; group++) begin
          if (group < groups) begin
            first = rows[3*group];
            second = rows[3*group+1];
            third = rows[3*group+2];
            next[2*group] = first ^ second ^ third;
            next[2*group+1] = (first & second | first & third | second & third) << 1;
          end
        end
        for (int row = 0; row < 2; row++) begin
          if (row < remaining - 3 * groups) begin
            next[2*groups+row] = rows[3*groups+row];
          end
        end
        rows = next;
        remaining = remaining - groups;
      end
    end
    return rows;
  endfunction

endpackage
