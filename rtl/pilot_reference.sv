// Ideal pilot waveform at T/2 for the LMS target, one sample a training iteration.
module pilot_reference (
  input  logic       clk,
  input  logic       rst_dp_n,
  input  logic       slot_start,
  input  logic       start,                // first cycle of a training slot
  input  logic       first,                // with start: iteration 0 of a pass
  input  logic [4:0] pilot_phase,          // start phase in units of pi/16, taken at iteration 0
  output logic       d_valid,
  output logic [9:0] d_i,
  output logic [9:0] d_q,
  input  logic       scan_en
);

  // round(256 sin(2 pi p / 1024)) for p = 0 to 256.
  localparam logic [8:0] QUARTER_SINE [257] = '{
    0, 2, 3, 5, 6, 8, 9, 11, 13, 14, 16, 17, 19, 20, 22, 24,
    25, 27, 28, 30, 31, 33, 34, 36, 38, 39, 41, 42, 44, 45, 47, 48,
    50, 51, 53, 55, 56, 58, 59, 61, 62, 64, 65, 67, 68, 70, 71, 73,
    74, 76, 77, 79, 80, 82, 83, 85, 86, 88, 89, 91, 92, 94, 95, 97,
    98, 99, 101, 102, 104, 105, 107, 108, 109, 111, 112, 114, 115, 117, 118, 119,
    121, 122, 123, 125, 126, 128, 129, 130, 132, 133, 134, 136, 137, 138, 140, 141,
    142, 144, 145, 146, 147, 149, 150, 151, 152, 154, 155, 156, 157, 159, 160, 161,
    162, 164, 165, 166, 167, 168, 170, 171, 172, 173, 174, 175, 177, 178, 179, 180,
    181, 182, 183, 184, 185, 186, 188, 189, 190, 191, 192, 193, 194, 195, 196, 197,
    198, 199, 200, 201, 202, 203, 204, 205, 206, 207, 207, 208, 209, 210, 211, 212,
    213, 214, 215, 215, 216, 217, 218, 219, 220, 220, 221, 222, 223, 224, 224, 225,
    226, 227, 227, 228, 229, 229, 230, 231, 231, 232, 233, 233, 234, 235, 235, 236,
    237, 237, 238, 238, 239, 239, 240, 241, 241, 242, 242, 243, 243, 244, 244, 245,
    245, 245, 246, 246, 247, 247, 248, 248, 248, 249, 249, 249, 250, 250, 250, 251,
    251, 251, 252, 252, 252, 252, 253, 253, 253, 253, 254, 254, 254, 254, 254, 255,
    255, 255, 255, 255, 255, 255, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256,
    256
  };

  localparam logic [6:0] LFSR_SEED     = 7'h7F;
  localparam logic [2:0] PROLOGUE      = 3'd7;  // symbols 0 to 6, so iteration 0 ends on symbol 6
  localparam logic [3:0] PHASE_COUNT   = 4'd8;
  localparam logic [3:0] SINE_COUNT    = 4'd9;
  localparam logic [3:0] COSINE_COUNT  = 4'd10;
  localparam logic [3:0] LAST_COUNT    = 4'd11;

  // FULL AND PARTIAL PHASE STEPS
  // Phase in units of 2 pi / 1024. A symbol U = 0..3 stands for a = 2U - 3, and the tables hold
  // the magnitudes for |a| = 1 and |a| = 3.
  function automatic logic [9:0] signed_step(input logic [1:0] symbol, input logic [9:0] single,
                                             input logic [9:0] triple);
    logic [9:0] magnitude;
    magnitude = (symbol[1] == symbol[0]) ? triple : single;
    return symbol[1] ? magnitude : 10'(-magnitude);
  endfunction

  function automatic logic [9:0] full_step(input logic odd, input logic [1:0] symbol);
    return odd ? signed_step(symbol, 10'd160, 10'd480) : signed_step(symbol, 10'd128, 10'd384);
  endfunction

  // g(h, a, k) for the three symbols in the 3RC pulse. For the sample 2n + tau with tau = n mod 2,
  // the oldest symbol takes k = 4 + tau, the middle one 2 + tau and the newest tau.
  function automatic logic [9:0] partial_step(input logic tau, input logic [1:0] age,
                                              input logic [1:0] symbol);
    case ({tau, age})
      3'b0_10: return signed_step(symbol, 10'd103, 10'd309);
      3'b0_01: return signed_step(symbol, 10'd31, 10'd94);
      3'b1_10: return signed_step(symbol, 10'd155, 10'd466);
      3'b1_01: return signed_step(symbol, 10'd64, 10'd192);
      3'b1_00: return signed_step(symbol, 10'd5, 10'd14);
      default: return 10'd0;
    endcase
  endfunction

  function automatic logic [9:0] sine(input logic [9:0] phase);
    logic [8:0] index;
    logic [9:0] magnitude;
    index     = phase[8] ? 9'(9'd256 - {1'b0, phase[7:0]}) : {1'b0, phase[7:0]};
    magnitude = {1'b0, QUARTER_SINE[index]};
    return phase[9] ? 10'(-magnitude) : magnitude;
  endfunction

  // SEQUENCE
  logic [3:0] count;
  logic [2:0] steps_left;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      count      <= 4'd0;
      steps_left <= 3'd0;
      d_valid    <= 1'b0;
    end else begin
      d_valid <= count == COSINE_COUNT;
      if (start) begin
        count      <= 4'd1;
        steps_left <= first ? PROLOGUE : 3'd1;
      end else if (count != 4'd0) begin
        count <= (count == LAST_COUNT) ? 4'd0 : count + 4'd1;
        if (steps_left != 3'd0)
          steps_left <= steps_left - 3'd1;
      end
    end
  end

  // PILOT SYMBOLS AND PHASE
  // symbols holds the newest three pilot symbols, oldest in [5:4]. accumulator is the full phase
  // of every older symbol, and valid marks which of the three have been generated.
  logic [6:0] lfsr;                        // x^7 + x^6 + 1, two steps a symbol
  logic [5:0] symbols;
  logic [2:0] valid;
  logic       newest_odd;
  logic [9:0] accumulator;
  logic [4:0] start_phase;
  logic [9:0] phase;
  logic [9:0] symbol_phase;
  logic       sequence_clk;

  // The gate opens on every slot start, a superset of start, because start is the training
  // decode and too deep for a gate enable.
  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (slot_start | (count != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (start && first) begin
      lfsr        <= LFSR_SEED;
      valid       <= 3'b000;
      newest_odd  <= 1'b1;
      accumulator <= 10'd0;
      start_phase <= pilot_phase;
    end else if (count != 4'd0 && steps_left != 3'd0) begin
      lfsr        <= {lfsr[4:0], lfsr[6] ^ lfsr[5], lfsr[5] ^ lfsr[4]};
      symbols     <= {symbols[3:0], lfsr[6:5]};
      valid       <= {valid[1:0], 1'b1};
      newest_odd  <= ~newest_odd;
      accumulator <= accumulator + (valid[2] ? full_step(newest_odd, symbols[5:4]) : 10'd0);
    end
  end

  assign symbol_phase = {start_phase, 5'd0} + accumulator
                        + partial_step(newest_odd, 2'd2, symbols[5:4])
                        + partial_step(newest_odd, 2'd1, symbols[3:2])
                        + partial_step(newest_odd, 2'd0, symbols[1:0]);

  // REFERENCE SAMPLE
  // One table serves both outputs: sine in one cycle, then cosine as the sine a quarter turn on.
  logic phase_clk;
  logic sine_clk;
  logic cosine_clk;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (count == PHASE_COUNT),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  clock_gate u_sine_gate (
    .clk         (clk),
    .enable      (count == SINE_COUNT),
    .test_enable (scan_en),
    .gated_clk   (sine_clk)
  );

  clock_gate u_cosine_gate (
    .clk         (clk),
    .enable      (count == COSINE_COUNT),
    .test_enable (scan_en),
    .gated_clk   (cosine_clk)
  );

  always_ff @(posedge phase_clk)
    phase <= symbol_phase;

  always_ff @(posedge sine_clk)
    d_q <= sine(phase);

  always_ff @(posedge cosine_clk)
    d_i <= sine({phase[9:8] + 2'd1, phase[7:0]});

endmodule
