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
  output logic [11:0]        e_q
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
  logic [9:0] reference_i [2];
  logic [9:0] reference_q [2];

  always_ff @(posedge clk) begin
    if (d_valid) begin
      reference_i[d_odd] <= d_i;
      reference_q[d_odd] <= d_q;
    end
  end

  // ANTENNA OUTPUTS
  logic signed [12:0] antenna_a_i;
  logic signed [12:0] antenna_a_q;
  logic signed [12:0] antenna_b_i;
  logic signed [12:0] antenna_b_q;

  always_ff @(posedge clk) begin
    if (output_sum) begin
      antenna_a_i <= antenna_round(a_i[0], a_i[1]);
      antenna_a_q <= antenna_round(a_q[0], a_q[1]);
      antenna_b_i <= antenna_round(b_i[0], b_i[1]);
      antenna_b_q <= antenna_round(b_q[0], b_q[1]);
    end
  end

  // ERROR
  always_ff @(posedge clk) begin
    if (error_load) begin
      e_i <= saturate12(15'(signed'(reference_i[error_odd])) - 15'(antenna_a_i) - 15'(antenna_b_i));
      e_q <= saturate12(15'(signed'(reference_q[error_odd])) - 15'(antenna_a_q) - 15'(antenna_b_q));
    end
  end

endmodule
