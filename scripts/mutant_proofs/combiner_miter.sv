// Original and mutated combiner side by side, compared at every output.
module combiner_miter (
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
  input  logic signed [12:0] b1_q
);

  // DESIGNS
  // Scan shift replaces every register through chains that the RTL does not contain, so both
  // copies run with scan_en low.
  logic [1:0]      y_valid;
  logic [1:0][7:0] y0_i;
  logic [1:0][7:0] y0_q;
  logic [1:0][7:0] y1_i;
  logic [1:0][7:0] y1_q;
  logic [1:0][9:0] y_pos;

  combiner gold (
    .clk      (clk),
    .rst_dp_n (rst_dp_n),
    .combine  (combine),
    .position (position),
    .a0_i     (a0_i),
    .a0_q     (a0_q),
    .a1_i     (a1_i),
    .a1_q     (a1_q),
    .b0_i     (b0_i),
    .b0_q     (b0_q),
    .b1_i     (b1_i),
    .b1_q     (b1_q),
    .y_valid  (y_valid[0]),
    .y0_i     (y0_i[0]),
    .y0_q     (y0_q[0]),
    .y1_i     (y1_i[0]),
    .y1_q     (y1_q[0]),
    .y_pos    (y_pos[0]),
    .scan_en  (1'b0)
  );

  combiner_mutant mutant (
    .clk      (clk),
    .rst_dp_n (rst_dp_n),
    .combine  (combine),
    .position (position),
    .a0_i     (a0_i),
    .a0_q     (a0_q),
    .a1_i     (a1_i),
    .a1_q     (a1_q),
    .b0_i     (b0_i),
    .b0_q     (b0_q),
    .b1_i     (b1_i),
    .b1_q     (b1_q),
    .y_valid  (y_valid[1]),
    .y0_i     (y0_i[1]),
    .y0_q     (y0_q[1]),
    .y1_i     (y1_i[1]),
    .y1_q     (y1_q[1]),
    .y_pos    (y_pos[1]),
    .scan_en  (1'b0)
  );

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_dp_n);

  // OUTPUTS
  // Every register of the combiner drives an output, so these also cover the whole state.
  always_comb begin
    assert (y_valid[1] == y_valid[0]);
    assert (y0_i[1] == y0_i[0]);
    assert (y0_q[1] == y0_q[0]);
    assert (y1_i[1] == y1_i[0]);
    assert (y1_q[1] == y1_q[0]);
    assert (y_pos[1] == y_pos[0]);
  end

endmodule
