// Unit testbench for the SPI slave and the register file.
`timescale 1ns/1ps

module spi_tb;

  localparam real CLK_HALF    = 3.636;
  localparam real SCK_HALF    = 50.0;
  localparam real MISO_BOUND  = 4 * 2 * CLK_HALF + 0.1;   // chip delay before the output path

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(CLK_HALF) clk = ~clk;

  logic rst_clk_n;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_out_n  (rst_clk_n)
  );

  // DEVICE UNDER TEST
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic [6:0]  reg_addr;
  logic        reg_write;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  logic        run;
  logic        soft_reset;
  logic [3:0]  mu_shift;
  logic        train_en;
  logic [8:0]  sync_threshold;
  logic [6:0]  tap_select;
  logic        tap_select_write;
  logic        irq;

  logic        lock = 1'b0;
  logic        trained = 1'b0;
  logic        dp_in_reset = 1'b0;
  logic        init_done = 1'b1;
  logic        tap_ready = 1'b1;
  logic [15:0] tap_i = 16'h8001;
  logic [15:0] tap_q = 16'h7FFE;
  logic        lock_gained = 1'b0;
  logic        lock_lost = 1'b0;
  logic        train_done = 1'b0;
  logic        overflow_toggle = 1'b0;
  logic [8:0]  buffer_level = 9'h123;
  logic [9:0]  frame_position = 10'h2A5;
  logic        slot_start = 1'b0;

  spi_slave u_spi (
    .clk       (clk),
    .rst_clk_n (rst_clk_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_addr  (reg_addr),
    .reg_write (reg_write),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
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
    .lock             (lock),
    .trained          (trained),
    .dp_in_reset      (dp_in_reset),
    .init_done        (init_done),
    .tap_ready        (tap_ready),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .lock_gained      (lock_gained),
    .lock_lost        (lock_lost),
    .train_done       (train_done),
    .overflow_toggle  (overflow_toggle),
    .buffer_level     (buffer_level),
    .frame_position   (frame_position),
    .slot_start       (slot_start),
    .irq              (irq)
  );

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // MISO TIMING
  // MISO may change only within the bound after a falling SCK edge, or when CS_N rises.
  realtime last_fall = 0;
  realtime last_cs_rise = 0;
  bit      in_data_phase = 1'b0;

  always @(negedge spi_sck) last_fall = $realtime;
  always @(posedge spi_cs_n) last_cs_rise = $realtime;

  realtime miso_delay_max = 0;

  always @(spi_miso) begin
    if (rst_clk_n === 1'b1 && $realtime - last_fall > miso_delay_max && $realtime - last_fall < 2 * SCK_HALF)
      miso_delay_max = $realtime - last_fall;
    if (rst_clk_n === 1'b1) begin
      check(($realtime - last_fall <= MISO_BOUND) || ($realtime - last_cs_rise <= MISO_BOUND),
            $sformatf("MISO changed %0.1f ns after the last falling SCK edge", $realtime - last_fall));
      check(spi_miso === 1'b0 || in_data_phase, "MISO high outside the data phase of a read");
    end
  end

  // SPI MASTER
  task automatic frame(input bit read, input logic [6:0] addr, input logic [15:0] wdata,
                       output logic [15:0] rdata, input int sck_count = 24, input int cs_hold = 24);
    logic [23:0] word;
    word = {read, addr, wdata};
    rdata = 16'd0;
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    for (int i = 0; i < sck_count; i++) begin
      spi_mosi = (i < 24) ? word[23-i] : 1'b0;
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (i >= 8 && i < 24)
        rdata[23-i] = spi_miso;
      #(SCK_HALF);
      spi_sck = 1'b0;
      in_data_phase = read && (i >= 7) && (i < 23);
      if (i + 1 == cs_hold)
        break;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    in_data_phase = 1'b0;
    #(2 * SCK_HALF);
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b0, addr, data, unused);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [15:0] data);
    frame(1'b1, addr, 16'd0, data);
  endtask

  task automatic expect_reg(input logic [6:0] addr, input logic [15:0] value, input string name);
    logic [15:0] data;
    read_reg(addr, data);
    check(data === value, $sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // EVENT IN THE CYCLE OF A WRITE
  // Waits for the cycle in which the 24th rising SCK edge is seen, so that an event started
  // here reaches the register in the same cycle as the write.
  task automatic wait_last_edge();
    do @(negedge clk);
    while (!(u_spi.sck_sync && !u_spi.sck_q && u_spi.bit_count == 5'd23 && !u_spi.cs_n_q));
  endtask

  int tap_select_writes = 0;
  always @(posedge clk) if (tap_select_write) tap_select_writes++;

  logic [15:0] data;

  initial begin
    // A reset that is low from the start makes no edge, and a register behind a closed clock
    // gate would then keep its start value. The reset synchronizer is clocked out of its start
    // state first, so the reset falls.
    repeat (4) @(posedge clk);
    rst_n = 1'b0;

    // SPI ignored in reset
    fork
      write_reg(7'h07, 16'h0155);
      begin
        repeat (10) @(posedge clk);
        check(spi_miso === 1'b0, "MISO not low in reset");
      end
    join
    rst_n = 1'b1;

    // Frame starting right after reset
    write_reg(7'h04, 16'h000F);
    expect_reg(7'h04, 16'h000F, "IRQ_ENABLE after a write in the first cycles out of reset");
    check(sync_threshold == 9'h080, "a frame sent in reset was taken");

    // Reset values
    expect_reg(7'h00, 16'hC9D1, "ID");
    expect_reg(7'h01, 16'h0060, "CTRL");
    check(run == 1'b0 && soft_reset == 1'b0 && mu_shift == 4'd8 && train_en == 1'b1, "CTRL outputs at reset");
    expect_reg(7'h02, 16'h0008, "STATUS");
    expect_reg(7'h03, 16'h0000, "IRQ_STATUS");
    expect_reg(7'h05, 16'h0000, "OVERFLOW_COUNT");
    expect_reg(7'h06, 16'h0123, "BUFFER_LEVEL");
    expect_reg(7'h07, 16'h0080, "SYNC_THRESHOLD");
    expect_reg(7'h08, 16'h0000, "FRAME_POSITION before the first slot");
    @(posedge clk);
    slot_start <= 1'b1;
    @(posedge clk);
    slot_start <= 1'b0;
    expect_reg(7'h08, 16'h02A5, "FRAME_POSITION after a slot");
    expect_reg(7'h09, 16'h0000, "TAP_SELECT");
    expect_reg(7'h0A, 16'h8001, "TAP_I");
    expect_reg(7'h0B, 16'h7FFE, "TAP_Q");
    expect_reg(7'h0C, 16'h0000, "undefined address");
    expect_reg(7'h7F, 16'h0000, "undefined address 0x7F");

    // Read-write registers
    write_reg(7'h01, 16'hFFFF);
    expect_reg(7'h01, 16'h007F, "CTRL after writing ones");
    check(run && soft_reset && mu_shift == 4'hF && train_en, "CTRL outputs");
    write_reg(7'h01, 16'h0025);
    check(run && !soft_reset && mu_shift == 4'd9 && !train_en, "CTRL outputs after 0x0025");
    write_reg(7'h07, 16'hFFFF);
    expect_reg(7'h07, 16'h01FF, "SYNC_THRESHOLD");
    write_reg(7'h00, 16'h0000);
    expect_reg(7'h00, 16'hC9D1, "ID after a write");
    write_reg(7'h02, 16'hFFFF);
    write_reg(7'h0C, 16'hFFFF);
    expect_reg(7'h0C, 16'h0000, "undefined address after a write");
    write_reg(7'h09, 16'h0055);
    expect_reg(7'h09, 16'h0055, "TAP_SELECT");
    check(tap_select == 7'h55 && tap_select_writes == 1, "tap_select_write not pulsed once");

    // STATUS fields
    lock = 1'b1; trained = 1'b1; tap_ready = 1'b0; init_done = 1'b0;
    expect_reg(7'h02, 16'h0007, "STATUS while initializing");
    init_done = 1'b1; dp_in_reset = 1'b1;
    expect_reg(7'h02, 16'h0007, "STATUS in soft reset");
    dp_in_reset = 1'b0; tap_ready = 1'b1;
    expect_reg(7'h02, 16'h000B, "STATUS");

    // Interrupts
    write_reg(7'h04, 16'h0000);
    @(negedge clk) lock_gained = 1'b1;
    @(negedge clk) lock_gained = 1'b0;
    @(negedge clk) train_done = 1'b1;
    @(negedge clk) train_done = 1'b0;
    expect_reg(7'h03, 16'h0009, "IRQ_STATUS after events");
    check(irq === 1'b0, "irq high while disabled");
    write_reg(7'h04, 16'h0008);
    check(irq === 1'b1, "irq low with TRAIN_DONE enabled");
    write_reg(7'h03, 16'h0008);
    expect_reg(7'h03, 16'h0001, "IRQ_STATUS after clearing TRAIN_DONE");
    check(irq === 1'b0, "irq still high after the clear");

    // A hardware event wins over a clear in the same cycle
    fork
      write_reg(7'h03, 16'h0003);
      begin
        wait_last_edge();
        @(negedge clk);
        @(negedge clk);
        lock_lost = 1'b1;
        check(u_reg_file.write_irq_status === 1'b1, "event not aligned with the clear");
        @(negedge clk);
        lock_lost = 1'b0;
      end
    join
    expect_reg(7'h03, 16'h0002, "IRQ_STATUS after an event met its clear");
    write_reg(7'h03, 16'h000F);
    expect_reg(7'h03, 16'h0000, "IRQ_STATUS after clearing all");

    // Overflow count
    repeat (5) begin
      @(negedge clk) overflow_toggle = ~overflow_toggle;
      repeat (4) @(negedge clk);
    end
    expect_reg(7'h05, 16'd5, "OVERFLOW_COUNT after five drops");
    expect_reg(7'h03, 16'h0004, "IRQ_STATUS.OVERFLOW");
    write_reg(7'h05, 16'h1234);
    expect_reg(7'h05, 16'd0, "OVERFLOW_COUNT after a clear");
    fork
      write_reg(7'h05, 16'h0000);
      begin
        wait_last_edge();
        overflow_toggle = ~overflow_toggle;
        @(negedge clk);
        @(negedge clk);
        check(u_reg_file.write_overflow_count === 1'b1 && u_reg_file.overflow_event === 1'b1,
              "drop not aligned with the clearing write");
      end
    join
    expect_reg(7'h05, 16'd1, "OVERFLOW_COUNT after a drop met its clear");

    // Toggles while the ADC capture is in soft reset are not counted
    dp_in_reset = 1'b1;
    @(negedge clk) overflow_toggle = 1'b0;
    repeat (6) @(negedge clk);
    dp_in_reset = 1'b0;
    expect_reg(7'h05, 16'd1, "OVERFLOW_COUNT after a toggle in soft reset");

    // Saturation at 0xFFFF
    @(negedge clk);
    force u_reg_file.overflow_count = 16'hFFFE;
    @(negedge clk);
    release u_reg_file.overflow_count;
    repeat (3) begin
      @(negedge clk) overflow_toggle = ~overflow_toggle;
      repeat (4) @(negedge clk);
    end
    expect_reg(7'h05, 16'hFFFF, "OVERFLOW_COUNT saturation");

    // Aborted frame writes nothing
    begin
      logic [15:0] unused;
      frame(1'b0, 7'h07, 16'h0033, unused, 24, 20);
    end
    expect_reg(7'h07, 16'h01FF, "SYNC_THRESHOLD after an aborted write");

    // Extra SCK edges are ignored
    begin
      logic [15:0] unused;
      frame(1'b0, 7'h07, 16'h0044, unused, 30);
      frame(1'b1, 7'h07, 16'h0000, data, 30);
    end
    check(data === 16'h0044, $sformatf("SYNC_THRESHOLD with extra SCK reads %h", data));

    // Read data with both bit values in every position
    write_reg(7'h09, 16'h002A);
    expect_reg(7'h09, 16'h002A, "TAP_SELECT 0x2A");
    expect_reg(7'h0A, 16'h8001, "TAP_I again");

    // Reset in the middle of a frame
    fork
      begin
        logic [15:0] unused;
        frame(1'b0, 7'h07, 16'h0011, unused);
      end
      begin
        #(10 * 2 * SCK_HALF);
        rst_n = 1'b0;
        #(4 * 2 * SCK_HALF);
        rst_n = 1'b1;
      end
    join
    expect_reg(7'h07, 16'h0080, "SYNC_THRESHOLD after a reset in mid-frame");

    $display("MISO delay after falling SCK: at most %0.1f ns", miso_delay_max);
    if (errors == 0)
      $display("PASS spi_tb");
    else
      $fatal(1, "FAIL spi_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL spi_tb: watchdog");
  end

endmodule
