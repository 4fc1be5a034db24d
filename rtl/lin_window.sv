// Sample window staging

module lin_window
  import lin_pkg::*;
  import lin_top_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 advance_south,
  input  logic                                 advance_north,
  input  logic                                 scan_en,
  input  logic [PHASES*SAMPLE_WIDTH-1:0]       sample,
  output logic [PHASES*TAPS*SAMPLE_WIDTH-1:0]  window
);

  localparam int BLOCK_WIDTH = PHASES * SAMPLE_WIDTH;
  localparam int WINDOW_WIDTH = TAPS * SAMPLE_WIDTH;

  // Block delay from edge 2 to edge 5
  localparam int STAGES = 4;

  // Samples of the previous block that the first phases read
  localparam int HISTORY = TAPS - 1;
  localparam int HISTORY_WIDTH = HISTORY * SAMPLE_WIDTH;

  logic [STAGES-1:0][BLOCK_WIDTH-1:0] stage;
  logic [STAGES-1:0]                  filled;
  logic [HISTORY_WIDTH-1:0]           history_next;
  logic [HISTORY_WIDTH-1:0]           history;
  logic                               history_clk;

  // Block delay line, gated by phase group
  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    logic [BLOCK_WIDTH-1:0] stage_in;

    if (s == 0) begin : gen_first
      assign stage_in = sample;
    end else begin : gen_next
      assign stage_in = stage[s-1];
    end

    for (genvar g = 0; g < PHASE_GROUPS; g++) begin : gen_group
      localparam int LOW = group_first_phase(g) * SAMPLE_WIDTH;
      localparam int WIDTH = (group_first_phase(g + 1) - group_first_phase(g)) * SAMPLE_WIDTH;
      localparam bit NORTH = NORTH_PHASES[group_first_phase(g)];

      logic             gated_clk;
      logic [WIDTH-1:0] value;

      lin_clock_gate u_gate (
        .clk         (clk),
        .enable      (NORTH ? advance_north : advance_south),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= stage_in[LOW +: WIDTH];
      end

      assign stage[s][LOW +: WIDTH] = value;
    end
  end

  // Track which stages hold a block accepted since the core reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
    end else if (advance_north) begin
      filled <= {filled[STAGES-2:0], 1'b1};
    end
  end

  // Keep the last samples of the previous block
  // The gated stages carry no reset, so edge 5 holds a stale block until the
  // fourth advance after a core reset. Its samples are replaced by zero.
  assign history_next = filled[STAGES-1] ? stage[STAGES-1][BLOCK_WIDTH-1 -: HISTORY_WIDTH] : '0;

  lin_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (advance_south),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= history_next;
  end

  // Form the window of each phase
  for (genvar p = 0; p < PHASES; p++) begin : gen_phase
    for (genvar j = 0; j < TAPS; j++) begin : gen_tap
      localparam int OUT = p * WINDOW_WIDTH + j * SAMPLE_WIDTH;

      if (p >= j) begin : gen_current
        assign window[OUT +: SAMPLE_WIDTH] = stage[STAGES-1][(p - j) * SAMPLE_WIDTH +: SAMPLE_WIDTH];
      end else begin : gen_previous
        assign window[OUT +: SAMPLE_WIDTH] = history[(p - j + HISTORY) * SAMPLE_WIDTH +: SAMPLE_WIDTH];
      end
    end
  end

endmodule
