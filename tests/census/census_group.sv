// Load-enable counter of one register group, printed at the end of the run.
module census_group #(
  parameter string NAME  = "",
  parameter int    FLOPS = 0
) (
  input logic clk,
  input logic counting,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk)
    if (counting) begin
      cycles <= cycles + 1;
      if (enable !== 1'b0)
        enabled <= enabled + 1;
    end

  final
    $display("CENSUS %s %0d %0d %0d", NAME, FLOPS, enabled, cycles);

endmodule
