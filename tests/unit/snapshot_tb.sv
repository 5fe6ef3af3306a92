// Unit testbench for the tap snapshot across resets of the data path.
`timescale 1ns/1ps

module snapshot_tb;

  localparam real CLK_HALF = 3.636;
  localparam int  READY_BOUND = 64;      // core cycles from DP_RESET falling to TAP_READY
  localparam int  HOLD_CYCLES = 300;
  localparam int  FIRST_OFFSET = -70;    // write cycles before the hold request
  localparam int  LAST_OFFSET = 3;

  localparam logic [6:0]  ADDR_CTRL = 7'h01;
  localparam logic [6:0]  ADDR_TAP_SELECT = 7'h09;
  localparam logic [15:0] CTRL_IDLE = 16'h0060;
  localparam logic [15:0] CTRL_SOFT_RESET = 16'h0062;
  localparam logic [15:0] MAIN_TAP_I = 16'h2000;   // tap 12 after the initialization

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #45.0 adc_clk = ~adc_clk;

  // DEVICE UNDER TEST
  logic        mbist_hold = 1'b0;
  logic [6:0]  reg_addr = 7'd0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_wdata = 16'd0;
  logic [15:0] reg_rdata;
  logic        run;
  logic        soft_reset;
  logic        train_en;
  logic        tap_select_write;
  logic        irq;
  logic [3:0]  mu_shift;
  logic [8:0]  sync_threshold;
  logic [6:0]  tap_select;
  logic        adc_clk_q;
  logic        clk_div4;
  logic        div4_rise;
  logic        rst_clk_n;
  logic        rst_dp_n;
  logic        rst_adc_n;
  logic        rst_div_n;
  logic        scan_en;
  logic        dp_in_reset;
  logic        adc_in_reset;
  logic        init_done;
  logic        tap_ready;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic        y_valid;
  logic [7:0]  y0_i;
  logic [7:0]  y0_q;
  logic [7:0]  y1_i;
  logic [7:0]  y1_q;
  logic [9:0]  y_pos;
  logic [3:0]  bist_pass;

  clock_reset u_clock_reset (
    .clk              (clk),
    .adc_clk          (adc_clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .test_en          (1'b0),
    .soft_reset       (soft_reset),
    .mbist_soft_reset (mbist_hold),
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

  reg_file u_reg_file (
    .clk              (clk),
    .rst_clk_n        (rst_clk_n),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .run              (run),
    .soft_reset       (soft_reset),
    .mu_shift         (mu_shift),
    .train_en         (train_en),
    .sync_threshold   (sync_threshold),
    .tap_select       (tap_select),
    .tap_select_write (tap_select_write),
    .lock             (1'b0),
    .trained          (1'b0),
    .dp_in_reset      (dp_in_reset),
    .init_done        (init_done),
    .tap_ready        (tap_ready),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .lock_gained      (1'b0),
    .lock_lost        (1'b0),
    .train_done       (1'b0),
    .overflow_toggle  (1'b0),
    .buffer_level     (9'd0),
    .frame_position   (10'd0),
    .slot_start       (1'b0),
    .irq              (irq),
    .scan_en          (scan_en)
  );

  equalizer u_equalizer (
    .clk              (clk),
    .rst_dp_n         (rst_dp_n),
    .slot_start       (1'b0),
    .in_pos           (10'd0),
    .x_valid          (1'b0),
    .x_a              (20'd0),
    .x_b              (20'd0),
    .train_active     (1'b0),
    .train_k          (7'd0),
    .train_x_valid    (1'b0),
    .train_x_a        (20'd0),
    .train_x_b        (20'd0),
    .train_d_valid    (1'b0),
    .train_d_i        (10'd0),
    .train_d_q        (10'd0),
    .swap             (1'b0),
    .mu_shift         (mu_shift),
    .tap_select       (tap_select),
    .tap_select_write (tap_select_write),
    .bist_en          (1'b0),
    .bist_cmd         (14'd0),
    .init_done        (init_done),
    .y_valid          (y_valid),
    .y0_i             (y0_i),
    .y0_q             (y0_q),
    .y1_i             (y1_i),
    .y1_q             (y1_q),
    .y_pos            (y_pos),
    .tap_ready        (tap_ready),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .bist_pass        (bist_pass),
    .scan_en          (scan_en)
  );

  // STATUS
  logic status_dp_reset;
  int   failures = 0;

  assign status_dp_reset = dp_in_reset | ~init_done;

  // A write's snapshot is done once TAP_READY has fallen and risen again after it, outside the
  // data-path reset.
  bit snapshot_fell = 1'b0;
  bit snapshot_done = 1'b0;

  always @(posedge clk) begin
    if (reg_write && reg_addr == ADDR_TAP_SELECT) begin
      snapshot_fell <= 1'b0;
      snapshot_done <= 1'b0;
    end else if (!dp_in_reset) begin
      if (!tap_ready)
        snapshot_fell <= 1'b1;
      else if (snapshot_fell)
        snapshot_done <= 1'b1;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    reg_addr = address;
    reg_wdata = data;
    reg_write = 1'b1;
    cycles(1);
    reg_write = 1'b0;
  endtask

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  // A known start: a finished snapshot of tap 0, which reads 0.
  task automatic settle();
    write_register(ADDR_TAP_SELECT, 16'd0);
    cycles(80);
    if (!tap_ready || tap_i !== 16'd0)
      fail("the snapshot of tap 0 did not finish before the next step");
  endtask

  // After the hold, a selection that had not been read must be read within the bound. One that was
  // read before the hold leaves TAP_READY and TAP_I at 0 until the next write.
  task automatic check_after_hold(input string label, input bit read_before);
    int waited;
    waited = 0;
    while (status_dp_reset && waited < 5000) begin
      cycles(1);
      waited++;
    end
    if (status_dp_reset) begin
      fail($sformatf("%s: DP_RESET did not fall", label));
      return;
    end
    waited = 0;
    while (!tap_ready && waited <= READY_BOUND + 40) begin
      cycles(1);
      waited++;
    end
    if (read_before) begin
      if (tap_ready || tap_i !== 16'd0)
        fail($sformatf("%s: TAP_READY %0d and TAP_I %04h after the hold, expected 0 until the next write", label,
                       tap_ready, tap_i));
    end else if (!tap_ready || waited > READY_BOUND) begin
      fail($sformatf("%s: TAP_READY %0d, %0d cycles after DP_RESET fell", label, tap_ready, waited));
    end else if (tap_i !== MAIN_TAP_I || tap_q !== 16'd0) begin
      fail($sformatf("%s: TAP_I %04h TAP_Q %04h, expected %04h 0000", label, tap_i, tap_q, MAIN_TAP_I));
    end
  endtask

  // HOLD SWEEP
  // The TAP_SELECT write of tap 12 moves from FIRST_OFFSET cycles before the hold request to
  // LAST_OFFSET cycles after it, for the MBIST hold and for SOFT_RESET.
  task automatic sweep(input bit by_register);
    string name;
    name = by_register ? "SOFT_RESET" : "MBIST hold";
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      settle();
      if (offset < 0) begin
        write_register(ADDR_TAP_SELECT, 16'd12);
        if (-offset > 1)
          cycles(-offset - 1);
      end
      if (by_register)
        write_register(ADDR_CTRL, CTRL_SOFT_RESET);
      else
        mbist_hold = 1'b1;
      if (offset >= 0) begin
        cycles(offset);
        write_register(ADDR_TAP_SELECT, 16'd12);
      end
      cycles(HOLD_CYCLES);
      if (by_register)
        write_register(ADDR_CTRL, CTRL_IDLE);
      else
        mbist_hold = 1'b0;
      check_after_hold($sformatf("%s, write %0d cycles from the request", name, offset), snapshot_done);
    end
  endtask

  initial begin
    cycles(20);
    rst_n = 1'b1;
    cycles(100);
    sweep(1'b0);
    sweep(1'b1);

    // The last of several writes in one hold is the one read.
    settle();
    mbist_hold = 1'b1;
    cycles(50);
    write_register(ADDR_TAP_SELECT, 16'd3);
    cycles(50);
    write_register(ADDR_TAP_SELECT, 16'd12);
    cycles(100);
    mbist_hold = 1'b0;
    check_after_hold("the last of two writes in a hold", 1'b0);

    if (failures != 0)
      $fatal(1, "FAIL snapshot_tb: %0d checks", failures);
    $display("PASS");
    $finish;
  end

endmodule
