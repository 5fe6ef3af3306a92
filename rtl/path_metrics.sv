// Path metrics of the 64 states in two rotating register sets, and the search for the best state.
module path_metrics (
  input  logic             clk,
  input  logic             rst_dp_n,
  input  logic             read_set,
  input  logic             read_active,
  input  logic [1:0]       set_load,
  input  logic [3:0][6:0]  first_term,
  output logic [3:0][10:0] partial,
  input  logic             write_active,
  input  logic [3:0]       write_step,
  input  logic             write_parity,
  input  logic [3:0][10:0] new_metric,
  output logic [5:0]       best_state,
  input  logic             scan_en
);

  logic [1:0][3:0][10:0] head;                     // [set][b]
  logic [10:0]           best_metric;
  logic [1:0]            low;
  logic [1:0]            high;
  logic [1:0]            pick;

  function automatic logic at_least(input logic [10:0] first, input logic [10:0] second);
    return 11'(first - second) < 11'd1024;
  endfunction

  // METRIC SETS
  // The set read in one symbol is written in the next. Each set turns one position a
  // butterfly, so the four predecessors of butterfly j are always at position 0.
  for (genvar set = 0; set < 2; set++) begin : g_set
    ring_set #(
      .WIDTH (11)
    ) u_set (
      .clk          (clk),
      .rst_dp_n     (rst_dp_n),
      .load         (set_load[set]),
      .reading      (read_active && read_set == 1'(set)),
      .write_parity (write_parity),
      .write_data   (new_metric),
      .head         (head[set]),
      .scan_en      (scan_en)
    );
  end

  // PREDECESSOR PLUS FIRST SAMPLE
  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++)
      partial[b] <= head[read_set][b] + {{4{first_term[b][6]}}, first_term[b]};

  // BEST STATE
  always_comb begin
    low  = at_least(new_metric[0], new_metric[1]) ? 2'd0 : 2'd1;
    high = at_least(new_metric[2], new_metric[3]) ? 2'd2 : 2'd3;
    pick = at_least(new_metric[low], new_metric[high]) ? low : high;
  end

  always_ff @(posedge clk)
    if (write_active && (write_step == 4'd0 || !at_least(best_metric, new_metric[pick]))) begin
      best_metric <= new_metric[pick];
      best_state  <= {write_step, pick};
    end

endmodule
