// Clock and reset generation for the clk, clk_div4 and adc_clk domains.
module clock_reset (
  input  logic clk,
  input  logic adc_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_en,
  input  logic soft_reset,          // CTRL.SOFT_RESET
  input  logic mbist_soft_reset,    // hold requested by the MBIST controller
  output logic adc_clk_q,           // Q capture clock: falling adc_clk edge, rising edge in test mode
  output logic clk_div4,
  output logic div4_rise,
  output logic rst_clk_n,
  output logic rst_dp_n,
  output logic rst_adc_n,
  output logic rst_div_n,
  output logic scan_en,
  output logic dp_in_reset,         // data path held in soft reset
  output logic adc_in_reset         // ADC capture in reset, synchronized to clk
);

  // SCAN ENABLE
  scan_enable u_scan_enable (
    .test_en   (test_en),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // CLK DOMAIN RESET
  reset_sync u_rst_clk_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_clk_n)
  );

  // SOFT RESET
  // One flop drives both the data path reset and the asynchronous assertion into the ADC
  // capture's synchronizer, so the write pointer clears even while adc_clk is stopped.
  logic soft_reset_n_q;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n)
      soft_reset_n_q <= 1'b0;
    else
      soft_reset_n_q <= ~(soft_reset | mbist_soft_reset);
  end

  test_mux u_rst_dp_bypass (
    .func_in   (soft_reset_n_q),
    .test_in   (rst_n),
    .test_mode (test_mode),
    .out       (rst_dp_n)
  );

  assign dp_in_reset = ~soft_reset_n_q;

  // ADC CLOCK BRANCHES
  logic adc_clk_n;

  clock_inverter u_adc_clk_inv (
    .clk   (adc_clk),
    .clk_n (adc_clk_n)
  );

  clock_mux u_adc_q_clk_mux (
    .clk0    (adc_clk_n),
    .clk1    (adc_clk),
    .select  (test_mode),
    .clk_out (adc_clk_q)
  );

  // ADC DOMAIN RESET
  reset_sync u_rst_adc_sync (
    .clk        (adc_clk),
    .rst_in_n   (soft_reset_n_q),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_adc_n)
  );

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_adc_reset_ack_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (~rst_adc_n),
    .q     (adc_in_reset)
  );

  // CLK_DIV4 DOMAIN
  clock_divider u_clock_divider (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .test_mode (test_mode),
    .clk_div4  (clk_div4),
    .div4_rise (div4_rise)
  );

  reset_sync u_rst_div_sync (
    .clk        (clk_div4),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_div_n)
  );

endmodule
