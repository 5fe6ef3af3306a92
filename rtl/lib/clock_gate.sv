// Clock gate on the kit's latch-based integrated gate cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,          // scan_en: the gate is open while it is high
  output logic gated_clk
);

  (* keep *)
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
