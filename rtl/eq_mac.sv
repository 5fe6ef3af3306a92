// One equalizer MAC unit: two complex multipliers shared by the active filter and the LMS update.
module eq_mac (
  input  logic        clk,
  input  logic [31:0] active_tap,        // port A read data, {I, Q}
  input  logic [31:0] training_tap,      // port B read data, {I, Q}
  input  logic [20:0] first_sample,      // operand of multiplier 1, {I[9:0], Q[10:0]}
  input  logic [19:0] second_sample,     // operand of multiplier 2, {I, Q}
  input  logic [11:0] error_i,
  input  logic [11:0] error_q,
  input  logic        use_error,         // multiplier 1 takes the LMS error
  input  logic        use_update,        // multiplier 2 takes the updated tap
  input  logic        first_accumulate,
  input  logic        first_clear,
  input  logic        second_accumulate,
  input  logic        second_clear,
  input  logic        update,
  input  logic        update_zero,       // iteration 0 and the bank copy keep the tap
  input  logic [3:0]  mu_shift,
  input  logic        training_accumulate,
  input  logic        training_clear,
  output logic signed [29:0] y0_i,
  output logic signed [29:0] y0_q,
  output logic signed [29:0] y1_i,
  output logic signed [29:0] y1_q,
  output logic signed [29:0] training_i,
  output logic signed [29:0] training_q,
  output logic [31:0] updated_tap,
  input  logic        scan_en
);

  function automatic logic signed [15:0] saturate16(input logic signed [27:0] value);
    if (value > 28'sd32767)
      return 16'sh7FFF;
    else if (value < -28'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // LOCAL CONTROLS
  // The schedule hands these over one cycle early, so each unit registers its own copy and the
  // multiplier operand selects do not hang on one flop across all eight multipliers.
  logic       error_select;
  logic       update_select;
  logic       first_enable;
  logic       first_restart;
  logic       second_enable;
  logic       second_restart;
  logic       update_enable;
  logic       update_keep;
  logic [3:0] step_shift;
  logic       training_enable;
  logic       training_restart;

  always_ff @(posedge clk) begin
    error_select     <= use_error;
    update_select    <= use_update;
    first_enable     <= first_accumulate;
    first_restart    <= first_clear;
    second_enable    <= second_accumulate;
    second_restart   <= second_clear;
    update_enable    <= update;
    update_keep      <= update_zero;
    step_shift       <= mu_shift;
    training_enable  <= training_accumulate;
    training_restart <= training_clear;
  end

  // PORT A AND PORT B DELAYS
  // Port A holds a tap for one cycle in a burst, so multiplier 2 takes it two cycles later from
  // here. Port B reads run three cycles ahead of the update so that reads and writes form bursts.
  logic [31:0] active_delay [2];
  logic [31:0] training_delay [3];

  always_ff @(posedge clk) begin
    active_delay[0]   <= active_tap;
    active_delay[1]   <= active_delay[0];
    training_delay[0] <= training_tap;
    training_delay[1] <= training_delay[0];
    training_delay[2] <= training_delay[1];
  end

  // MULTIPLIER 1
  // For the update it forms e conj(x), so its Q operand is one bit wider to hold -(-512).
  logic signed [15:0] first_a_i;
  logic signed [15:0] first_a_q;
  logic signed [9:0]  first_b_i;
  logic signed [10:0] first_b_q;
  logic signed [26:0] first_real;
  logic signed [26:0] first_imag;

  assign first_a_i = error_select ? 16'(signed'(error_i)) : active_tap[31:16];
  assign first_a_q = error_select ? 16'(signed'(error_q)) : active_tap[15:0];
  assign first_b_i = first_sample[20:11];
  assign first_b_q = first_sample[10:0];

  always_ff @(posedge clk) begin
    first_real <= 27'(first_a_i * first_b_i) - 27'(first_a_q * first_b_q);
    first_imag <= 27'(first_a_i * first_b_q) + 27'(first_a_q * first_b_i);
  end

  // MULTIPLIER 2
  logic signed [15:0] second_a_i;
  logic signed [15:0] second_a_q;
  logic signed [9:0]  second_b_i;
  logic signed [9:0]  second_b_q;
  logic signed [26:0] second_real;
  logic signed [26:0] second_imag;

  assign second_a_i = update_select ? updated_tap[31:16] : active_delay[1][31:16];
  assign second_a_q = update_select ? updated_tap[15:0] : active_delay[1][15:0];
  assign second_b_i = second_sample[19:10];
  assign second_b_q = second_sample[9:0];

  always_ff @(posedge clk) begin
    second_real <= 27'(second_a_i * second_b_i) - 27'(second_a_q * second_b_q);
    second_imag <= 27'(second_a_i * second_b_q) + 27'(second_a_q * second_b_i);
  end

  // ACCUMULATORS
  logic first_clk;
  logic second_clk;
  logic training_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  clock_gate u_training_gate (
    .clk         (clk),
    .enable      (training_enable),
    .test_enable (scan_en),
    .gated_clk   (training_clk)
  );

  always_ff @(posedge first_clk) begin
    y0_i <= (first_restart ? 30'sd0 : y0_i) + 30'(first_real);
    y0_q <= (first_restart ? 30'sd0 : y0_q) + 30'(first_imag);
  end

  always_ff @(posedge second_clk) begin
    y1_i <= (second_restart ? 30'sd0 : y1_i) + 30'(second_real);
    y1_q <= (second_restart ? 30'sd0 : y1_q) + 30'(second_imag);
  end

  always_ff @(posedge training_clk) begin
    training_i <= (training_restart ? 30'sd0 : training_i) + 30'(second_real);
    training_q <= (training_restart ? 30'sd0 : training_q) + 30'(second_imag);
  end

  // TAP UPDATE
  // old + ((v + 2^(mu-1)) >> mu) is formed as (2 old + (2v >> mu) + 1) >> 1, which is the same
  // for every mu including 0 and needs no rounding adder ahead of the shifter.
  logic signed [27:0] step_i;
  logic signed [27:0] step_q;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

  assign step_i = update_keep ? 28'sd0 : signed'({first_real, 1'b0}) >>> step_shift;
  assign step_q = update_keep ? 28'sd0 : signed'({first_imag, 1'b0}) >>> step_shift;
  assign sum_i  = {{12{training_delay[2][31]}}, training_delay[2][31:16], 1'b1} + 29'(step_i);
  assign sum_q  = {{12{training_delay[2][15]}}, training_delay[2][15:0], 1'b1} + 29'(step_q);

  logic update_clk;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    updated_tap[31:16] <= saturate16(28'(sum_i >>> 1));
    updated_tap[15:0]  <= saturate16(28'(sum_q >>> 1));
  end

endmodule
