// Unit testbench for the SRAM wrappers, MBIST collars and the March C- controller.
`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_HALF     = 3.636;
  localparam real ADC_HALF     = 45.0;
  localparam int  CYCLE_LIMIT  = 30000;
  localparam int  STUCK_MACRO  = 6;      // tap store B0
  localparam int  STUCK_BIT    = 13;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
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
  logic soft_reset_request;

  clock_reset u_clock_reset (
    .clk              (clk),
    .adc_clk          (adc_clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .test_en          (1'b0),
    .soft_reset       (1'b0),
    .mbist_soft_reset (soft_reset_request),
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

  // MBIST CONTROLLER
  logic        bist_en;
  logic [13:0] bist_cmd;
  logic [10:0] bist_pass;
  logic [28:0] status;

  mbist_ctrl u_mbist_ctrl (
    .clk                (clk),
    .rst_clk_n          (rst_clk_n),
    .run                (run),
    .dp_in_reset        (dp_in_reset),
    .adc_in_reset       (adc_in_reset),
    .bist_pass          (bist_pass),
    .soft_reset_request (soft_reset_request),
    .bist_en            (bist_en),
    .bist_cmd           (bist_cmd),
    .status             (status)
  );

  // INPUT BUFFERS WITH THEIR ADC CAPTURE
  logic [9:0]  adc_data = 10'd0;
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
      .adc_data        (adc_data),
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
      .bist_en      (bist_en),
      .bist_cmd     (bist_cmd),
      .bist_pass    (bist_pass[a])
    );
  end

  // OTHER MACROS
  // Functional ports are driven by the testbench and held idle while bist_en is high.
  logic        f_men = 1'b0;
  logic        f_wen = 1'b0;
  logic        f_ren = 1'b0;
  logic [7:0]  f_addr = 8'd0;
  logic [31:0] f_din = 32'd0;
  logic [31:0] dout_2p_a [4];
  logic [31:0] dout_2p_b [4];
  logic [31:0] dout_1p [5];

  for (genvar m = 0; m < 4; m++) begin : g_two_port
    mem_2p_256x32 u_mem (
      .a_clk     (clk),
      .a_men     (f_men),
      .a_wen     (f_wen),
      .a_ren     (f_ren),
      .a_addr    (f_addr),
      .a_din     (f_din),
      .a_dout    (dout_2p_a[m]),
      .b_clk     (clk),
      .b_men     (f_men),
      .b_wen     (1'b0),
      .b_ren     (f_ren),
      .b_addr    (f_addr),
      .b_din     (32'd0),
      .b_dout    (dout_2p_b[m]),
      .bist_clk  (clk),
      .bist_en   (bist_en),
      .bist_cmd  (bist_cmd),
      .bist_pass (bist_pass[4+m])
    );
  end

  for (genvar m = 0; m < 5; m++) begin : g_one_port
    mem_1p_256x32 u_mem (
      .clk       (clk),
      .men       (f_men),
      .wen       (f_wen),
      .ren       (f_ren),
      .addr      (f_addr),
      .din       (f_din),
      .dout      (dout_1p[m]),
      .bist_en   (bist_en),
      .bist_cmd  (bist_cmd),
      .bist_pass (bist_pass[(m < 2) ? 2 + m : 6 + m])
    );
  end

  // ACCESS RULE AROUND BIST_EN
  // Checked at one macro of each kind: no enable in the cycle before or after BIST_EN moves.
  logic [2:0] bist_en_pin_1p;
  logic [2:0] any_men_1p;
  logic [2:0] bist_en_pin_2p;
  logic [2:0] any_men_2p;

  always @(posedge clk) begin
    bist_en_pin_1p <= {bist_en_pin_1p[1:0], g_one_port[0].u_mem.u_sram.A_BIST_EN};
    any_men_1p     <= {any_men_1p[1:0], g_one_port[0].u_mem.u_sram.A_MEN | g_one_port[0].u_mem.u_sram.A_BIST_MEN};
    bist_en_pin_2p <= {bist_en_pin_2p[1:0], g_antenna[0].u_sample_buffer.u_mem.u_sram.A_BIST_EN};
    any_men_2p     <= {any_men_2p[1:0],
                       g_antenna[0].u_sample_buffer.u_mem.u_sram.A_MEN | g_antenna[0].u_sample_buffer.u_mem.u_sram.A_BIST_MEN |
                       g_antenna[0].u_sample_buffer.u_mem.u_sram.B_MEN | g_antenna[0].u_sample_buffer.u_mem.u_sram.B_BIST_MEN};
  end

  bist_en_quiet_1p : assert property (@(posedge clk) disable iff (!rst_clk_n)
    (bist_en_pin_1p[1] != bist_en_pin_1p[0]) |-> (any_men_1p[1:0] == 2'b00 && any_men_1p[2] == 1'b0));
  bist_en_quiet_2p : assert property (@(posedge clk) disable iff (!rst_clk_n)
    (bist_en_pin_2p[1] != bist_en_pin_2p[0]) |-> (any_men_2p[1:0] == 2'b00 && any_men_2p[2] == 1'b0));

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  task automatic run_mbist(output int cycles, output logic [10:0] pass);
    int waited;
    run = 1'b1;
    waited = 0;
    while (status[1] !== 1'b1 && waited < 2 * CYCLE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(status[1] === 1'b1, "MBIST did not finish");
    check(status[0] === 1'b0, "running still set at done");
    check(bist_en === 1'b0, "bist_en still high at done");
    check(soft_reset_request === 1'b0, "soft reset still requested at done");
    cycles = int'(status[28:13]);
    pass   = status[12:2];
    run = 1'b0;
    repeat (10) @(posedge clk);
    check(status[1:0] === 2'b00, "controller not idle after RUN fell");
  endtask

  // FUNCTIONAL READ LATENCY
  // A read presented in cycle c gives its word in cycle c+2 and holds it afterwards.
  task automatic functional_access();
    @(negedge clk);
    f_men = 1'b1; f_wen = 1'b1; f_addr = 8'h5A; f_din = 32'hA5C3_0F96;
    @(negedge clk);
    f_addr = 8'h5B; f_din = 32'h1234_5678;
    @(negedge clk);
    f_wen = 1'b0; f_ren = 1'b1; f_addr = 8'h5A;
    @(negedge clk);
    f_men = 1'b0; f_ren = 1'b0;
    check(dout_1p[0] !== 32'hA5C3_0F96, "1P read data arrived after one cycle");
    @(negedge clk);
    check(dout_1p[0] === 32'hA5C3_0F96, "1P read data not valid two cycles after the request");
    check(dout_2p_a[1] === 32'hA5C3_0F96, "2P port A read data not valid two cycles after the request");
    check(dout_2p_b[1] === 32'hA5C3_0F96, "2P port B read data not valid two cycles after the request");
    repeat (3) @(negedge clk);
    check(dout_1p[0] === 32'hA5C3_0F96, "1P read data not held");
  endtask

  // BUFFER WRITE AND READ
  task automatic buffer_traffic();
    repeat (6) @(posedge adc_clk);
    wait (level[0] >= 9'd3);
    check(level[1] == level[0], "buffer levels differ");
    @(negedge clk);
    pop = 1'b1;
    @(negedge clk);
    pop = 1'b0;
    @(negedge clk);
    check(sample_valid[0] === 1'b1 && sample_valid[1] === 1'b1, "sample_valid not two cycles after pop");
    check(sample[0][31:16] == {{6{sample[0][25]}}, sample[0][25:16]}, "I not sign-extended");
  endtask

  // ADC DATA
  always @(posedge adc_clk) adc_data <= #20 $urandom_range(0, 1023);
  always @(negedge adc_clk) adc_data <= #20 $urandom_range(0, 1023);

  // SEQUENCE
  int          cycles;
  logic [10:0] pass;

  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    check(bist_pass === 11'h7FF, "pass flags not set after reset");
    functional_access();
    buffer_traffic();

    // Full run with the ADC clock running
    run_mbist(cycles, pass);
    $display("FIGURE mbist_cycles %0d", cycles);
    check(pass === 11'h7FF, $sformatf("clean run failed, pass flags %b", pass));
    check(cycles > 5120 && cycles < CYCLE_LIMIT, $sformatf("cycle count %0d out of range", cycles));
    check(level[0] == 9'd0, "buffer A not emptied by the MBIST soft reset");

    // Stuck bit at one macro's read data
    force g_two_port[STUCK_MACRO-4].u_mem.u_sram.B_DOUT[STUCK_BIT] = 1'b1;
    run_mbist(cycles, pass);
    release g_two_port[STUCK_MACRO-4].u_mem.u_sram.B_DOUT[STUCK_BIT];
    check(pass === (11'h7FF & ~(11'd1 << STUCK_MACRO)),
          $sformatf("stuck bit on port B of macro %0d gave pass flags %b", STUCK_MACRO, pass));

    // Stuck bit on a single-port macro, with adc_clk stopped
    adc_running = 1'b0;
    force g_one_port[4].u_mem.u_sram.A_DOUT[0] = 1'b0;
    run_mbist(cycles, pass);
    release g_one_port[4].u_mem.u_sram.A_DOUT[0];
    check(pass === (11'h7FF & ~(11'd1 << 10)), $sformatf("stuck bit on macro 10 gave pass flags %b", pass));
    adc_running = 1'b1;

    // Abort in the middle of the march
    run = 1'b1;
    repeat (1000) @(posedge clk);
    check(status[0] === 1'b1 && bist_en === 1'b1, "MBIST not running before the abort");
    run = 1'b0;
    repeat (30) @(posedge clk);
    check(status[1:0] === 2'b00 && bist_en === 1'b0 && soft_reset_request === 1'b0, "abort did not return to idle");

    // Clean run after the faults
    run_mbist(cycles, pass);
    check(pass === 11'h7FF, $sformatf("clean rerun failed, pass flags %b", pass));

    if (errors == 0)
      $display("PASS mbist_tb");
    else
      $fatal(1, "FAIL mbist_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL mbist_tb: watchdog");
  end

endmodule
