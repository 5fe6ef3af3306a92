// Add-compare-select of one successor state over its four predecessors, one cycle deep.
module acs_unit (
  input  logic             clk,
  input  logic [3:0][10:0] partial,     // predecessor metric plus first-sample term, by b
  input  logic [3:0][6:0]  branch,      // second-sample term, by b
  output logic [10:0]      metric,
  output logic [1:0]       decision
);

  logic [3:0][10:0] candidate;
  logic [1:0]       low;
  logic [1:0]       high;
  logic [1:0]       winner;

  // Metrics wrap in 11 bits, and the sign of a difference orders two of them.
  function automatic logic at_least(input logic [10:0] first, input logic [10:0] second);
    return 11'(first - second) < 11'd1024;
  endfunction

  // ADD
  always_comb
    for (int b = 0; b < 4; b++)
      candidate[b] = partial[b] + {{4{branch[b][6]}}, branch[b]};

  // COMPARE
  always_comb begin
    low    = at_least(candidate[0], candidate[1]) ? 2'd0 : 2'd1;
    high   = at_least(candidate[2], candidate[3]) ? 2'd2 : 2'd3;
    winner = at_least(candidate[low], candidate[high]) ? low : high;
  end

  // SELECT
  always_ff @(posedge clk) begin
    metric   <= candidate[winner];
    decision <= winner;
  end

endmodule
