// Unit testbench for the clock gate: gated and ungated registers sample at the same edge.
`timescale 1ns/1ps

module clock_gate_tb;

  localparam int CYCLES = 600;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // UNGATED REGISTERS
  // The enable and the test enable come from registers on clk, so they change right at the edge
  // that the gate must still judge by their old values.
  logic [15:0] pattern = 16'hACE1;
  logic [7:0]  count = 8'd0;
  logic        test_enable = 1'b0;
  logic [9:0]  cycle = 10'd0;

  always_ff @(posedge clk) begin
    pattern     <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
    count       <= count + 8'd1;
    cycle       <= cycle + 10'd1;
    test_enable <= cycle >= 10'd400 && cycle < 10'd450;
  end

  // DEVICE UNDER TEST
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (pattern[0]),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic [7:0] copy = 8'd0;
  logic [7:0] observed = 8'd0;

  always_ff @(posedge gated_clk)
    copy <= count;

  always_ff @(posedge clk)
    observed <= copy;

  // CHECKS
  // Expected values are taken between edges, so the checker itself cannot race.
  logic [7:0] due_copy;
  logic [7:0] due_observed;
  bit         due_load;
  bit         armed = 1'b0;
  int         errors = 0;
  int         loads = 0;
  int         holds = 0;
  int         gated_edges = 0;
  int         enabled_edges = 0;

  always @(posedge gated_clk)
    if (armed)
      gated_edges++;

  always @(posedge clk)
    if (armed && due_load)
      enabled_edges++;

  always @(negedge clk) begin
    if (armed) begin
      if (copy !== due_copy) begin
        errors++;
        $display("BENCH FAIL: gated register took %0d in cycle %0d, expected %0d", copy, cycle, due_copy);
      end
      if (observed !== due_observed) begin
        errors++;
        $display("BENCH FAIL: ungated register took %0d from the gated one in cycle %0d, expected %0d",
                 observed, cycle, due_observed);
      end
    end
    due_load = pattern[0] || test_enable;
    if (due_load) begin
      due_copy = count;
      loads++;
    end else begin
      due_copy = copy;
      holds++;
    end
    due_observed = copy;
    armed = 1'b1;
  end

  initial begin
    repeat (CYCLES) @(posedge clk);
    @(negedge clk);
    if (gated_edges != enabled_edges) begin
      errors++;
      $display("BENCH FAIL: %0d gated edges for %0d enabled cycles", gated_edges, enabled_edges);
    end
    if (loads < 100 || holds < 100) begin
      errors++;
      $display("BENCH FAIL: only %0d loads and %0d holds", loads, holds);
    end
    $display("clock_gate_tb: %0d loads, %0d holds, %0d gated edges", loads, holds, gated_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "FAIL clock_gate_tb: %0d errors", errors);
    $finish;
  end

endmodule
