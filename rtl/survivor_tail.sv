// Tail symbol of every survivor for the per-survivor branch terms, in two rotating sets.
module survivor_tail (
  input  logic            clk,
  input  logic            rst_dp_n,
  input  logic            read_set,
  input  logic            read_active,
  output logic [3:0][1:0] tail,
  input  logic            write_active,
  input  logic            write_parity,
  input  logic [3:0][1:0] decision
);

  logic [1:0][3:0][15:0][1:0] ring;               // [set][b][position]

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

  // TAIL SETS
  // Same order as the path metrics. A decision enters its set in the cycle after its
  // add-compare-select and is read in the next symbol, at least 9 cycles later.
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
                ring[set][b][i] <= decision[b];
              else
                ring[set][b][i] <= ring[set][b][(i + 1) % 16];

  always_comb
    for (int b = 0; b < 4; b++)
      tail[b] = ring[read_set][b][0];

endmodule
