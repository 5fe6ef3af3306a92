// Enabled-cycle counter bound into every clock gate, printed at the end of the run.
module gate_counter (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk)
    if (census_top.counting) begin
      cycles <= cycles + 1;
      if (enable !== 1'b0)
        enabled <= enabled + 1;
    end

  final
    $display("GATE %m %0d %0d", enabled, cycles);

endmodule

bind clock_gate gate_counter u_gate_counter (
  .clk    (clk),
  .enable (enable | test_enable)
);
