// Branch terms of one butterfly a cycle from projection tables of the two received samples.
module branch_metric (
  input  logic                 clk,
  input  logic                 y_valid,
  input  logic [7:0]           y0_i,
  input  logic [7:0]           y0_q,
  input  logic [7:0]           y1_i,
  input  logic [7:0]           y1_q,
  input  logic [4:0]           tilt,                // of y_pos, taken with y_valid
  input  logic                 fill,
  input  logic                 rotate,
  input  logic                 parity,
  input  logic [3:0][1:0]      tail,
  output logic [3:0][6:0]      first_term,
  output logic [3:0][3:0][6:0] second_term,
  input  logic                 scan_en
);

  logic signed [7:0]      first_i;
  logic signed [7:0]      first_q;
  logic signed [7:0]      second_i;
  logic signed [7:0]      second_q;
  logic [15:0][6:0]       first_ring;
  logic [15:0][6:0]       second_ring;
  logic [4:0]             angle;
  logic [3:0][3:0][6:0]   second_next;

  // COEFFICIENTS
  function automatic logic signed [7:0] cosine(input logic [3:0] index);
    case (index)
      4'd0:    return 8'sd64;
      4'd1:    return 8'sd63;
      4'd2:    return 8'sd59;
      4'd3:    return 8'sd53;
      4'd4:    return 8'sd45;
      4'd5:    return 8'sd36;
      4'd6:    return 8'sd24;
      4'd7:    return 8'sd12;
      4'd8:    return 8'sd0;
      4'd9:    return -8'sd12;
      4'd10:   return -8'sd24;
      4'd11:   return -8'sd36;
      4'd12:   return -8'sd45;
      4'd13:   return -8'sd53;
      4'd14:   return -8'sd59;
      default: return -8'sd63;
    endcase
  endfunction

  function automatic logic signed [7:0] sine(input logic [3:0] index);
    case (index)
      4'd0:    return 8'sd0;
      4'd1:    return 8'sd12;
      4'd2:    return 8'sd24;
      4'd3:    return 8'sd36;
      4'd4:    return 8'sd45;
      4'd5:    return 8'sd53;
      4'd6:    return 8'sd59;
      4'd7:    return 8'sd63;
      4'd8:    return 8'sd64;
      4'd9:    return 8'sd63;
      4'd10:   return 8'sd59;
      4'd11:   return 8'sd53;
      4'd12:   return 8'sd45;
      4'd13:   return 8'sd36;
      4'd14:   return 8'sd24;
      default: return 8'sd12;
    endcase
  endfunction

  // Entries from pi upward are stored in ones' complement, so a half turn of the table is a
  // plain inversion and the rotation needs no adder.
  function automatic logic [6:0] projection(input logic signed [7:0] in_phase,
                                            input logic signed [7:0] quadrature,
                                            input logic [4:0] phase);
    return 7'((17'(in_phase) * 17'(cosine(phase[3:0])) + 17'(quadrature) * 17'(sine(phase[3:0]))) >>> 8)
           ^ {7{phase[4]}};
  endfunction

  function automatic logic [6:0] tap(input logic [15:0][6:0] ring, input logic [4:0] position);
    return ring[position[3:0]] ^ {7{position[4]}};
  endfunction

  // TAP POSITIONS
  // Table position of each branch phase on the pi/16 grid, from the 3RC partial phases of the
  // tail, the previous and the new symbol, less the tilted-phase step of the predecessor.
  function automatic logic [3:0][4:0] first_positions(input logic [2:0] select);
    case (select)
      3'b000:  return '{5'd7, 5'd15, 5'd23, 5'd31};
      3'b001:  return '{5'd6, 5'd14, 5'd22, 5'd30};
      3'b010:  return '{5'd4, 5'd12, 5'd20, 5'd28};
      3'b011:  return '{5'd3, 5'd11, 5'd19, 5'd27};
      3'b100:  return '{5'd13, 5'd20, 5'd26, 5'd1};
      3'b101:  return '{5'd11, 5'd18, 5'd24, 5'd31};
      3'b110:  return '{5'd9, 5'd16, 5'd22, 5'd29};
      default: return '{5'd7, 5'd14, 5'd20, 5'd27};
    endcase
  endfunction

  function automatic logic [3:0][4:0] second_positions(input logic [4:0] select);
    case (select)
      5'b00000: return '{5'd25, 5'd25, 5'd25, 5'd25};
      5'b00001: return '{5'd20, 5'd20, 5'd20, 5'd20};
      5'b00010: return '{5'd15, 5'd15, 5'd15, 5'd15};
      5'b00011: return '{5'd10, 5'd10, 5'd10, 5'd10};
      5'b00100: return '{5'd25, 5'd25, 5'd25, 5'd24};
      5'b00101: return '{5'd20, 5'd20, 5'd20, 5'd19};
      5'b00110: return '{5'd15, 5'd15, 5'd15, 5'd14};
      5'b00111: return '{5'd10, 5'd10, 5'd10, 5'd9};
      5'b01000: return '{5'd25, 5'd25, 5'd24, 5'd24};
      5'b01001: return '{5'd20, 5'd20, 5'd19, 5'd19};
      5'b01010: return '{5'd15, 5'd15, 5'd14, 5'd14};
      5'b01011: return '{5'd10, 5'd10, 5'd9, 5'd9};
      5'b01100: return '{5'd25, 5'd24, 5'd24, 5'd24};
      5'b01101: return '{5'd20, 5'd19, 5'd19, 5'd19};
      5'b01110: return '{5'd15, 5'd14, 5'd14, 5'd14};
      5'b01111: return '{5'd10, 5'd9, 5'd9, 5'd9};
      5'b10000: return '{5'd27, 5'd27, 5'd26, 5'd26};
      5'b10001: return '{5'd23, 5'd23, 5'd22, 5'd22};
      5'b10010: return '{5'd19, 5'd19, 5'd18, 5'd18};
      5'b10011: return '{5'd15, 5'd15, 5'd14, 5'd14};
      5'b10100: return '{5'd27, 5'd26, 5'd26, 5'd26};
      5'b10101: return '{5'd23, 5'd22, 5'd22, 5'd22};
      5'b10110: return '{5'd19, 5'd18, 5'd18, 5'd18};
      5'b10111: return '{5'd15, 5'd14, 5'd14, 5'd14};
      5'b11000: return '{5'd26, 5'd26, 5'd26, 5'd25};
      5'b11001: return '{5'd22, 5'd22, 5'd22, 5'd21};
      5'b11010: return '{5'd18, 5'd18, 5'd18, 5'd17};
      5'b11011: return '{5'd14, 5'd14, 5'd14, 5'd13};
      5'b11100: return '{5'd26, 5'd26, 5'd25, 5'd25};
      5'b11101: return '{5'd22, 5'd22, 5'd21, 5'd21};
      5'b11110: return '{5'd18, 5'd18, 5'd17, 5'd17};
      default:  return '{5'd14, 5'd14, 5'd13, 5'd13};
    endcase
  endfunction

  // SAMPLES
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    first_i  <= y0_i;
    first_q  <= y0_q;
    second_i <= y1_i;
    second_q <= y1_q;
  end

  // PROJECTION TABLES
  // A fill cycle shifts in the entries at angle and angle + pi/16, and a butterfly cycle turns
  // the table by pi/8, so the same positions serve all 16 butterflies.
  always_ff @(posedge clk)
    if (y_valid)
      angle <= tilt;
    else if (fill)
      angle <= angle + 5'd2;

  always_ff @(posedge clk)
    if (fill || rotate) begin
      for (int i = 0; i < 14; i++) begin
        first_ring[i]  <= first_ring[i + 2];
        second_ring[i] <= second_ring[i + 2];
      end
      if (fill) begin
        first_ring[14]  <= projection(first_i, first_q, angle);
        first_ring[15]  <= projection(first_i, first_q, angle + 5'd1);
        second_ring[14] <= projection(second_i, second_q, angle);
        second_ring[15] <= projection(second_i, second_q, angle + 5'd1);
      end else begin
        first_ring[14]  <= ~first_ring[0];
        first_ring[15]  <= ~first_ring[1];
        second_ring[14] <= ~second_ring[0];
        second_ring[15] <= ~second_ring[1];
      end
    end

  // BRANCH TERMS
  always_comb
    for (int b = 0; b < 4; b++) begin
      logic [3:0][4:0] first_position;
      logic [3:0][4:0] second_position;
      first_position  = first_positions({parity, tail[b]});
      second_position = second_positions({parity, tail[b], 2'(b)});
      first_term[b]   = tap(first_ring, first_position[b]);
      for (int a = 0; a < 4; a++)
        second_next[b][a] = tap(second_ring, second_position[a]);
    end

  always_ff @(posedge clk)
    second_term <= second_next;

endmodule
