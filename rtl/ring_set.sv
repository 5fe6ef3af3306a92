// One rotating register set of the trellis, 16 positions for each of the four predecessor lanes.
module ring_set #(
  parameter int WIDTH = 11
) (
  input  logic                  clk,
  input  logic                  rst_dp_n,
  input  logic                  load,          // registered: the set is read or written this cycle
  input  logic                  reading,       // turn only, no write
  input  logic                  write_parity,
  input  logic [3:0][WIDTH-1:0] write_data,
  output logic [3:0][WIDTH-1:0] head,
  input  logic                  scan_en
);

  logic [3:0][15:0][WIDTH-1:0] ring;              // [b][position]
  logic                        ring_clk;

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

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // Each lane turns one position a cycle, so the entry at position 0 serves one butterfly.
  always_ff @(posedge ring_clk or negedge rst_dp_n)
    if (!rst_dp_n)
      ring <= '0;
    else
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 16; i++)
          if (!reading && 4'(i) == write_position(2'(b), write_parity))
            ring[b][i] <= write_data[b];
          else
            ring[b][i] <= ring[b][(i + 1) % 16];

  always_comb
    for (int b = 0; b < 4; b++)
      head[b] = ring[b][0];

endmodule
