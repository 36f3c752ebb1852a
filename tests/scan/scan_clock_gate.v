// Clock gate model for the scan bench

// The kit's ICG cells are described by a state table, which the Liberty reader does not
// turn into a model. This is that table: a latch open while CLK is low holds ENA or SE,
// and GCLK is CLK gated by the latch.
module scan_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @*
    if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
