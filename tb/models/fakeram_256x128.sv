// SRAM macro model

// A write replaces the whole word. An enabled cycle with an unknown address
// or write enable returns an unknown word and leaves the array as it is.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= {128{1'bx}};
    end else if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
      rd_out <= {128{1'bx}};
    end else begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
