// Output port registers

module lin_output
  import lin_pkg::*;
  import lin_top_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            advance_south,
  input  logic                            advance_north,
  input  logic                            scan_en,
  input  logic [PHASES*WORD_WIDTH-1:0]    result,
  output logic [PHASES*WORD_WIDTH-1:0]    sample_out,
  output logic                            sample_out_valid
);

  // The 13th advance after a core reset presents the first block's result
  localparam int FILL_ADVANCES = 13;

  logic [3:0] fill_count;

  // Corrected samples, gated by phase group
  for (genvar g = 0; g < PHASE_GROUPS; g++) begin : gen_group
    localparam int LOW = group_first_phase(g) * WORD_WIDTH;
    localparam int WIDTH = (group_first_phase(g + 1) - group_first_phase(g)) * WORD_WIDTH;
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
      value <= result[LOW +: WIDTH];
    end

    assign sample_out[LOW +: WIDTH] = value;
  end

  // Count advances until the pipeline is full
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_count <= '0;
    end else if (advance_north && fill_count != 4'(FILL_ADVANCES - 1)) begin
      fill_count <= fill_count + 4'd1;
    end
  end

  // Flag each advance of a full pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_out_valid <= 1'b0;
    end else begin
      sample_out_valid <= advance_north && fill_count == 4'(FILL_ADVANCES - 1);
    end
  end

endmodule
