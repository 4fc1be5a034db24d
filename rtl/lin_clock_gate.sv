// Clock gate wrapper

module lin_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the x4 gate because it drives about 64 clock pins, which is beyond
  // the slew of the x1 gate at SS. ICG cells are on the flow's dont-use list,
  // so the resizer keeps this choice.
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
