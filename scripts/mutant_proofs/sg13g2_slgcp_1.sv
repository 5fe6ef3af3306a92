// Model of the kit's latch-based clock gate sg13g2_slgcp_1, for the formal proofs only.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;                          // enable held through the high phase

  always_latch
    if (!CLK)
      open_q <= GATE | SCE;

  assign GCLK = CLK & open_q;

endmodule
