// Original and mutated output port side by side on one clock divider, with the multiplexers cut.
module output_port_miter (
  input  logic       clk,
  input  logic       rst_clk_n,
  input  logic       soft_reset_n,
  input  logic       rst_div_n,
  input  logic       test_mode,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       cut_clk_div4,
  input  logic [7:0] cut_pin_out
);

  // CLOCK DIVIDER
  // The data path reset follows the core reset and a soft reset, as in clock_reset.
  logic rst_dp_n;
  logic clk_div4;
  logic div4_rise;

  assign rst_dp_n = rst_clk_n & soft_reset_n;

  clock_divider u_clock_divider (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .test_mode (test_mode),
    .clk_div4  (clk_div4),
    .div4_rise (div4_rise)
  );

  assign u_clock_divider.u_div4_mux.clk_out = cut_clk_div4;

  // DESIGNS
  // Every register steps on clk in this model, the output registers included. These copy
  // the staging registers, which are compared below, so the result holds for clk_div4 too.
  // Scan shift replaces every register through chains that the RTL does not contain, so both
  // copies run with scan_en low.
  logic [1:0][7:0] out_data;
  logic [1:0]      out_valid;
  logic [1:0]      out_clk;

  output_port gold (
    .clk        (clk),
    .rst_dp_n   (rst_dp_n),
    .clk_div4   (clk_div4),
    .rst_div_n  (rst_div_n),
    .div4_rise  (div4_rise),
    .test_mode  (test_mode),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .out_data   (out_data[0]),
    .out_valid  (out_valid[0]),
    .out_clk    (out_clk[0]),
    .scan_en    (1'b0)
  );

  output_port_mutant mutant (
    .clk        (clk),
    .rst_dp_n   (rst_dp_n),
    .clk_div4   (clk_div4),
    .rst_div_n  (rst_div_n),
    .div4_rise  (div4_rise),
    .test_mode  (test_mode),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .out_data   (out_data[1]),
    .out_valid  (out_valid[1]),
    .out_clk    (out_clk[1]),
    .scan_en    (1'b0)
  );

  // CUT OUTPUTS
  for (genvar i = 0; i < 8; i++) begin : g_cut
    assign gold.g_scan_out[i].u_scan_out_mux.pin_out   = cut_pin_out[i];
    assign mutant.g_scan_out[i].u_scan_out_mux.pin_out = cut_pin_out[i];
  end

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (!rst_clk_n);
      assume (!rst_div_n);
    end

  // BYTE SPACING
  // The traceback sends a byte at most once in four clk cycles (byte_wait), and this proof
  // assumes that spacing. Its counter is reset with the traceback, so a first byte may follow
  // a reset at once.
  logic [1:0] byte_gap;                  // clk cycles since the last byte, held at 3

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      byte_gap <= 2'd3;
    else if (byte_valid)
      byte_gap <= 2'd0;
    else if (byte_gap != 2'd3)
      byte_gap <= byte_gap + 2'd1;

  always_comb
    if (byte_valid)
      assume (byte_gap == 2'd3);

  // OUTPUTS
  // The scan output muxes are cut, so the output registers stand in for out_data.
  always_comb begin
    assert (out_valid[1] == out_valid[0]);
    assert (out_clk[1] == out_clk[0]);
    assert (mutant.data_q == gold.data_q);
  end

  // FIFO AND STAGING
  // The FIFO of the original holds at most one byte, so neither full flag is ever set and
  // the only live entry is the one at the read pointer.
  always_comb begin
    assert (4'(gold.wr_ptr - gold.rd_ptr) <= 4'd1);
    assert (mutant.wr_ptr == gold.wr_ptr);
    assert (mutant.rd_ptr == gold.rd_ptr);
    assert (gold.fifo_empty || mutant.fifo[gold.rd_ptr[2:0]] == gold.fifo[gold.rd_ptr[2:0]]);
    assert (mutant.stage_data == gold.stage_data);
    assert (mutant.stage_valid == gold.stage_valid);
  end

endmodule
