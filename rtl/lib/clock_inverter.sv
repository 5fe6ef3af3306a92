// Clock inverter on a kit cell for the falling-edge capture branch.
module clock_inverter (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_2 u_inv (
    .A (clk),
    .Y (clk_n)
  );

endmodule
