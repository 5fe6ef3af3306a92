// Unit testbench for the ADC capture, input buffers, output port and their resets.
`timescale 1ns/1ps

module datapath_tb;

  localparam real CLK_HALF = 3.636;
  localparam real ADC_HALF = 45.0;
  localparam real ADC_SETUP = 20.0;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic soft_reset = 1'b0;
  logic adc_running = 1'b1;

  always #(CLK_HALF) clk = ~clk;
  always #(ADC_HALF) if (adc_running) adc_clk = ~adc_clk;

  // CLOCKS AND RESETS
  logic adc_clk_q;
  logic clk_div4;
  logic div4_rise;
  logic rst_clk_n;
  logic rst_dp_n;
  logic rst_adc_n;
  logic rst_div_n;
  logic scan_en;
  logic dp_in_reset;
  logic adc_in_reset;

  clock_reset u_clock_reset (
    .clk              (clk),
    .adc_clk          (adc_clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .test_en          (1'b0),
    .soft_reset       (soft_reset),
    .mbist_soft_reset (1'b0),
    .adc_clk_q        (adc_clk_q),
    .clk_div4         (clk_div4),
    .div4_rise        (div4_rise),
    .rst_clk_n        (rst_clk_n),
    .rst_dp_n         (rst_dp_n),
    .rst_adc_n        (rst_adc_n),
    .rst_div_n        (rst_div_n),
    .scan_en          (scan_en),
    .dp_in_reset      (dp_in_reset),
    .adc_in_reset     (adc_in_reset)
  );

  // INPUT PATH
  // Antenna B carries the bitwise inverse of antenna A, so the two are told apart.
  logic [9:0]  adc_data [2];
  logic [1:0]  full;
  logic [1:0]  wr_en;
  logic [7:0]  wr_addr [2];
  logic [31:0] wr_data [2];
  logic [8:0]  wr_ptr_gray [2];
  logic [8:0]  rd_ptr_gray [2];
  logic [8:0]  level [2];
  logic [31:0] sample [2];
  logic [1:0]  sample_valid;
  logic [1:0]  overflow_toggle;
  logic        pop = 1'b0;

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    adc_capture u_adc_capture (
      .adc_clk         (adc_clk),
      .adc_clk_q       (adc_clk_q),
      .rst_adc_n       (rst_adc_n),
      .adc_data        (adc_data[a]),
      .rd_ptr_gray     (rd_ptr_gray[a]),
      .other_full      (full[1-a]),
      .full            (full[a]),
      .wr_en           (wr_en[a]),
      .wr_addr         (wr_addr[a]),
      .wr_data         (wr_data[a]),
      .wr_ptr_gray     (wr_ptr_gray[a]),
      .overflow_toggle (overflow_toggle[a])
    );

    sample_buffer u_sample_buffer (
      .clk          (clk),
      .rst_dp_n     (rst_dp_n),
      .adc_clk      (adc_clk),
      .test_mode    (1'b0),
      .wr_en        (wr_en[a]),
      .wr_addr      (wr_addr[a]),
      .wr_data      (wr_data[a]),
      .wr_ptr_gray  (wr_ptr_gray[a]),
      .rd_ptr_gray  (rd_ptr_gray[a]),
      .level        (level[a]),
      .pop          (pop),
      .sample_valid (sample_valid[a]),
      .sample       (sample[a]),
      .bist_en      (1'b0),
      .bist_cmd     (14'd0),
      .bist_pass    ()
    );
  end

  // OUTPUT PATH
  logic       byte_valid = 1'b0;
  logic [7:0] byte_data = 8'd0;
  logic [7:0] out_data;
  logic       out_valid;
  logic       out_clk;

  output_port u_output_port (
    .clk        (clk),
    .rst_dp_n   (rst_dp_n),
    .clk_div4   (clk_div4),
    .rst_div_n  (rst_div_n),
    .div4_rise  (div4_rise),
    .test_mode  (1'b0),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_clk    (out_clk)
  );

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // ADC SOURCE
  // Sample k carries I = k and Q = -k - 1 in ten bits, set up before each edge.
  int unsigned sample_number = 0;

  always @(posedge adc_clk) begin
    #(ADC_HALF - ADC_SETUP);
    adc_data[0] = ~10'(sample_number);
    adc_data[1] = ~adc_data[0];
  end

  always @(negedge adc_clk) begin
    sample_number++;
    #(ADC_HALF - ADC_SETUP);
    adc_data[0] = 10'(sample_number);
    adc_data[1] = ~adc_data[0];
  end

  function automatic logic [31:0] word_of(input logic [9:0] i_value, input logic [9:0] q_value);
    return {{6{i_value[9]}}, i_value, {6{q_value[9]}}, q_value};
  endfunction

  // Pops one sample from both buffers and returns antenna A's I value.
  task automatic pop_one(output logic [9:0] i_value);
    @(negedge clk);
    pop = 1'b1;
    @(negedge clk);
    pop = 1'b0;
    @(negedge clk);
    check(sample_valid == 2'b11, "sample_valid not two cycles after pop");
    i_value = sample[0][25:16];
    check(sample[0] == word_of(i_value, ~i_value), $sformatf("antenna A word %h is not {k, -k-1}", sample[0]));
    check(sample[1] == ~sample[0] || sample[1] == word_of(~i_value, i_value), "antenna B word does not match A");
  endtask

  // OUTPUT MONITOR
  logic [7:0] received [$];

  always @(posedge out_clk) begin
    if (out_valid)
      received.push_back(out_data);
  end

  task automatic send_bytes(input int count, input int first);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      byte_valid = 1'b1;
      byte_data = 8'(first + n);
      @(negedge clk);
      byte_valid = 1'b0;
      repeat (2 + (n % 5)) @(negedge clk);
    end
  endtask

  logic [9:0] first_i;
  logic [9:0] next_i;

  initial begin
    repeat (10) @(posedge clk);
    rst_n = 1'b1;

    // Samples arrive in order with I and Q in place
    wait (level[0] >= 9'd10);
    check(level[0] == level[1], "buffer levels differ");
    pop_one(first_i);
    for (int n = 1; n < 8; n++) begin
      pop_one(next_i);
      check(next_i == first_i + 10'(n), $sformatf("sample %0d has I %0d after %0d", n, next_i, first_i));
    end

    // Overflow drops samples in both antennas and counts once per sample
    wait (level[0] == 9'd256);
    check(level[1] == 9'd256, "buffer B not full with A");
    begin
      logic toggle_start;
      int   toggles;
      toggle_start = overflow_toggle[0];
      toggles = 0;
      repeat (5) begin
        @(posedge adc_clk);
        #1;
        if (overflow_toggle[0] != toggle_start) begin
          toggles++;
          toggle_start = overflow_toggle[0];
        end
      end
      check(toggles >= 4, $sformatf("only %0d drops seen in five cycles with full buffers", toggles));
      check(overflow_toggle[0] == overflow_toggle[1], "antennas dropped different samples");
    end
    pop_one(next_i);
    check(next_i == first_i + 10'd8, "oldest sample lost in overflow");

    // Soft reset with adc_clk stopped clears both buffers
    adc_running = 1'b0;
    repeat (5) @(posedge clk);
    soft_reset = 1'b1;
    repeat (4) @(posedge clk);
    check(rst_adc_n === 1'b0 && adc_in_reset === 1'b1, "ADC capture not reset with adc_clk stopped");
    check(wr_ptr_gray[0] == 9'd0 && wr_ptr_gray[1] == 9'd0, "write pointer not cleared");
    soft_reset = 1'b0;
    repeat (4) @(posedge clk);
    check(level[0] == 9'd0 && level[1] == 9'd0, "buffers not empty after the soft reset");
    adc_running = 1'b1;
    wait (level[0] >= 9'd2);
    pop_one(next_i);
    check(10'(sample_number) - next_i < 10'd6,
          $sformatf("sample %0d read after the soft reset while the ADC sends %0d", next_i, 10'(sample_number)));

    // Output bytes leave in order, one out_clk cycle each
    send_bytes(40, 8'h10);
    repeat (40) @(posedge clk);
    check(received.size() == 40, $sformatf("%0d bytes received of 40", received.size()));
    for (int n = 0; n < received.size(); n++)
      check(received[n] == 8'(8'h10 + n), $sformatf("byte %0d is %h", n, received[n]));

    // Soft reset in mid-traffic stops out_valid and clears the FIFO
    received.delete();
    fork
      send_bytes(20, 8'h80);
      begin
        repeat (60) @(posedge clk);
        soft_reset = 1'b1;
        repeat (12) @(posedge clk);
        check(out_valid === 1'b0, "out_valid high in soft reset");
        soft_reset = 1'b0;
      end
    join
    repeat (40) @(posedge clk);
    for (int n = 1; n < received.size(); n++)
      check(received[n] > received[n-1], "bytes out of order across the soft reset");

    // rst_n alone in mid-traffic
    fork
      send_bytes(10, 8'h40);
      begin
        repeat (20) @(posedge clk);
        rst_n = 1'b0;
        #1;
        check(out_valid === 1'b0 && rst_adc_n === 1'b0, "rst_n did not clear the output and ADC domains");
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    check(level[0] == level[1], "buffer levels differ after rst_n");

    if (errors == 0)
      $display("PASS datapath_tb");
    else
      $fatal(1, "FAIL datapath_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL datapath_tb: watchdog");
  end

endmodule
