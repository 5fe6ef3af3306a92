// Reset synchronizer with asynchronous assertion, synchronous release and a test bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic test_rst_n,   // drives the output directly in test mode
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic clear_n;

  // The reset input can come from a scanned flop, so in test mode the stages are reset from the
  // pin alone and shifting never clears them.
  test_mux u_clear_bypass (
    .func_in   (rst_in_n),
    .test_in   (test_rst_n),
    .test_mode (test_mode),
    .out       (clear_n)
  );

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The scan chains pass through these flops, so shifting would otherwise reset the domain.
  // A kit mux keeps the raw reset off the functional path under case analysis.
  test_mux u_bypass (
    .func_in   (stage2),
    .test_in   (test_rst_n),
    .test_mode (test_mode),
    .out       (rst_out_n)
  );

endmodule
