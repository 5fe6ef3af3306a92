// Clock gate that drives its output with a nonblocking assignment, so gated registers race.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch
    if (!clk)
      open = enable | test_enable;

  // The output moves in the same region as every register, one step after them.
  always @(clk or open)
    gated_clk <= clk & open;

endmodule
