// Joint LMS error of both antennas against the pilot reference.
module lms_error (
  input  logic               clk,
  input  logic               d_valid,
  input  logic               d_odd,          // parity of the iteration the reference belongs to
  input  logic [9:0]         d_i,
  input  logic [9:0]         d_q,
  input  logic signed [29:0] a_i [2],        // unit partial sums of antenna A
  input  logic signed [29:0] a_q [2],
  input  logic signed [29:0] b_i [2],
  input  logic signed [29:0] b_q [2],
  input  logic               output_sum,
  input  logic               error_load,
  input  logic               error_odd,
  output logic [11:0]        e_i,
  output logic [11:0]        e_q,
  input  logic               scan_en
);

  function automatic logic signed [12:0] antenna_round(input logic signed [29:0] low,
                                                       input logic signed [29:0] high);
    logic signed [30:0] sum;
    logic signed [16:0] rounded;
    sum     = 31'(low) + 31'(high) + 31'sd8192;
    rounded = 17'(sum >>> 14);
    if (rounded > 17'sd4095)
      return 13'sh0FFF;
    else if (rounded < -17'sd4096)
      return 13'sh1000;
    else
      return rounded[12:0];
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [14:0] value);
    if (value > 15'sd2047)
      return 12'h7FF;
    else if (value < -15'sd2048)
      return 12'h800;
    else
      return value[11:0];
  endfunction

  // REFERENCE
  // The reference of iteration k + 1 can arrive before the error of iteration k is formed, so the
  // two iterations in flight keep their own register.
  logic [19:0] reference_even;            // {I, Q}
  logic [19:0] reference_odd;
  logic [19:0] reference;
  logic        even_clk;
  logic        odd_clk;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (d_valid & ~d_odd),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (d_valid & d_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk)
    reference_even <= {d_i, d_q};

  always_ff @(posedge odd_clk)
    reference_odd <= {d_i, d_q};

  // ANTENNA OUTPUTS
  logic signed [12:0] antenna_a_i;
  logic signed [12:0] antenna_a_q;
  logic signed [12:0] antenna_b_i;
  logic signed [12:0] antenna_b_q;
  logic               sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (output_sum),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    antenna_a_i <= antenna_round(a_i[0], a_i[1]);
    antenna_a_q <= antenna_round(a_q[0], a_q[1]);
    antenna_b_i <= antenna_round(b_i[0], b_i[1]);
    antenna_b_q <= antenna_round(b_q[0], b_q[1]);
  end

  // ERROR
  logic error_clk;

  assign reference = error_odd ? reference_odd : reference_even;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    e_i <= saturate12(15'(signed'(reference[19:10])) - 15'(antenna_a_i) - 15'(antenna_b_i));
    e_q <= saturate12(15'(signed'(reference[9:0])) - 15'(antenna_a_q) - 15'(antenna_b_q));
  end

endmodule
