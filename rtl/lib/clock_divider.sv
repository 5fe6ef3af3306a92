// Divide-by-four clock with a test-mode bypass to the source clock.
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_div4,
  output logic div4_rise   // in clk: high in the clk cycle that starts with a clk_div4 rising edge
);

  // DIVIDER REGISTER
  logic [1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 2'd0;
    else
      count <= count + 2'd1;
  end

  assign div4_rise = (count == 2'b10);

  // The generated clock is defined on this mux output and not on the register, because the
  // tree builder fails on a generated clock at a divider's own output. In test mode the
  // domain takes clk on a branch of its own.
  clock_mux u_div4_mux (
    .clk0    (count[1]),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_div4)
  );

endmodule
