// Sum of both antennas rounded to the 8-bit trellis input.
module combiner (
  input  logic               clk,
  input  logic               rst_dp_n,
  input  logic               combine,
  input  logic [9:0]         position,
  input  logic signed [12:0] a0_i,
  input  logic signed [12:0] a0_q,
  input  logic signed [12:0] a1_i,
  input  logic signed [12:0] a1_q,
  input  logic signed [12:0] b0_i,
  input  logic signed [12:0] b0_q,
  input  logic signed [12:0] b1_i,
  input  logic signed [12:0] b1_q,
  output logic               y_valid,
  output logic [7:0]         y0_i,
  output logic [7:0]         y0_q,
  output logic [7:0]         y1_i,
  output logic [7:0]         y1_q,
  output logic [9:0]         y_pos,
  input  logic               scan_en
);

  function automatic logic [7:0] round8(input logic signed [12:0] a, input logic signed [12:0] b);
    logic signed [14:0] sum;
    logic signed [12:0] rounded;
    sum     = 15'(a) + 15'(b) + 15'sd2;
    rounded = 13'(sum >>> 2);
    if (rounded > 13'sd127)
      return 8'h7F;
    else if (rounded < -13'sd128)
      return 8'h80;
    else
      return rounded[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      y_valid <= 1'b0;
    else
      y_valid <= combine;

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (combine),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      y0_i  <= 8'd0;
      y0_q  <= 8'd0;
      y1_i  <= 8'd0;
      y1_q  <= 8'd0;
      y_pos <= 10'd0;
    end else begin
      y0_i  <= round8(a0_i, b0_i);
      y0_q  <= round8(a0_q, b0_q);
      y1_i  <= round8(a1_i, b1_i);
      y1_q  <= round8(a1_q, b1_q);
      y_pos <= position;
    end
  end

endmodule
