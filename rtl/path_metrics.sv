// Path metrics of the 64 states in two rotating register sets, and the search for the best state.
module path_metrics (
  input  logic             clk,
  input  logic             rst_dp_n,
  input  logic             read_set,
  input  logic             read_active,
  input  logic [3:0][6:0]  first_term,
  output logic [3:0][10:0] partial,
  input  logic             write_active,
  input  logic [3:0]       write_step,
  input  logic             write_parity,
  input  logic [3:0][10:0] new_metric,
  output logic [5:0]       best_state
);

  logic [1:0][3:0][15:0][10:0] ring;              // [set][b][position]
  logic [10:0]                 best_metric;
  logic [1:0]                  low;
  logic [1:0]                  high;
  logic [1:0]                  pick;

  function automatic logic at_least(input logic [10:0] first, input logic [10:0] second);
    return 11'(first - second) < 11'd1024;
  endfunction

  // A state written at this position ends its write pass where the next symbol starts reading,
  // which is m * a positions on, with m the tilted-phase step of the symbol just decided.
  function automatic logic [3:0] write_position(input logic [1:0] symbol, input logic parity);
    case ({symbol, parity})
      3'b000,
      3'b001:  return 4'd15;
      3'b010:  return 4'd3;
      3'b011:  return 4'd4;
      3'b100:  return 4'd7;
      3'b101:  return 4'd9;
      3'b110:  return 4'd11;
      default: return 4'd14;
    endcase
  endfunction

  // METRIC SETS
  // The set read in one symbol is written in the next. Each set turns one position a
  // butterfly, so the four predecessors of butterfly j are always at position 0.
  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      ring <= '0;
    else
      for (int set = 0; set < 2; set++)
        for (int b = 0; b < 4; b++)
          if (read_active && 1'(set) == read_set)
            for (int i = 0; i < 16; i++)
              ring[set][b][i] <= ring[set][b][(i + 1) % 16];
          else if (write_active && 1'(set) != read_set)
            for (int i = 0; i < 16; i++)
              if (4'(i) == write_position(2'(b), write_parity))
                ring[set][b][i] <= new_metric[b];
              else
                ring[set][b][i] <= ring[set][b][(i + 1) % 16];

  // PREDECESSOR PLUS FIRST SAMPLE
  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++)
      partial[b] <= ring[read_set][b][0] + {{4{first_term[b][6]}}, first_term[b]};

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
