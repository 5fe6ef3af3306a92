// Control and status registers behind the SPI slave, with the interrupt output.
module reg_file (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic [6:0]  reg_addr,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_wdata,         // no register holds bits 15:9
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] reg_rdata,
  output logic        run,
  output logic        soft_reset,
  output logic [3:0]  mu_shift,
  output logic        train_en,
  output logic [8:0]  sync_threshold,
  output logic [6:0]  tap_select,
  output logic        tap_select_write,
  input  logic        lock,
  input  logic        trained,
  input  logic        dp_in_reset,
  input  logic        init_done,
  input  logic        tap_ready,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,
  input  logic        lock_gained,
  input  logic        lock_lost,
  input  logic        train_done,
  input  logic        overflow_toggle,   // adc_clk domain
  input  logic [8:0]  buffer_level,
  input  logic [9:0]  frame_position,
  input  logic        slot_start,
  output logic        irq,
  input  logic        scan_en
);

  localparam logic [6:0] ADDR_ID             = 7'h00;
  localparam logic [6:0] ADDR_CTRL           = 7'h01;
  localparam logic [6:0] ADDR_STATUS         = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] ADDR_OVERFLOW_COUNT = 7'h05;
  localparam logic [6:0] ADDR_BUFFER_LEVEL   = 7'h06;
  localparam logic [6:0] ADDR_SYNC_THRESHOLD = 7'h07;
  localparam logic [6:0] ADDR_FRAME_POSITION = 7'h08;
  localparam logic [6:0] ADDR_TAP_SELECT     = 7'h09;
  localparam logic [6:0] ADDR_TAP_I          = 7'h0A;
  localparam logic [6:0] ADDR_TAP_Q          = 7'h0B;

  localparam logic [15:0] CHIP_ID = 16'hC9D1;

  // WRITE DECODE
  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_overflow_count;
  logic write_sync_threshold;
  logic write_tap_select;

  assign write_ctrl           = reg_write && (reg_addr == ADDR_CTRL);
  assign write_irq_status     = reg_write && (reg_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable     = reg_write && (reg_addr == ADDR_IRQ_ENABLE);
  assign write_overflow_count = reg_write && (reg_addr == ADDR_OVERFLOW_COUNT);
  assign write_sync_threshold = reg_write && (reg_addr == ADDR_SYNC_THRESHOLD);
  assign write_tap_select     = reg_write && (reg_addr == ADDR_TAP_SELECT);

  // CONTROL REGISTERS
  // One gate opens on every register write, and the address decode picks the register.
  logic [3:0] irq_enable;
  logic       control_clk;

  // SNAPSHOT REQUEST
  // The snapshot logic is in the data-path reset, which can start before or during a snapshot. A
  // written selection stays open until TAP_READY rises, and an open one is sent again when the
  // reset ends. TAP_READY can still read 1 from the last snapshot in the cycle of the pulse.
  logic tap_select_open;
  logic dp_in_reset_q;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      tap_select_write <= 1'b0;
      tap_select_open  <= 1'b0;
      dp_in_reset_q    <= 1'b1;
    end else begin
      dp_in_reset_q    <= dp_in_reset;
      tap_select_write <= (write_tap_select | (tap_select_open & dp_in_reset_q)) & ~dp_in_reset;
      if (write_tap_select)
        tap_select_open <= 1'b1;
      else if (tap_ready && !tap_select_write)
        tap_select_open <= 1'b0;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reg_write),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      run            <= 1'b0;
      soft_reset     <= 1'b0;
      mu_shift       <= 4'd8;
      train_en       <= 1'b1;
      irq_enable     <= 4'd0;
      sync_threshold <= 9'h080;
      tap_select     <= 7'd0;
    end else begin
      if (write_ctrl) begin
        run        <= reg_wdata[0];
        soft_reset <= reg_wdata[1];
        mu_shift   <= reg_wdata[5:2];
        train_en   <= reg_wdata[6];
      end
      if (write_irq_enable)
        irq_enable <= reg_wdata[3:0];
      if (write_sync_threshold)
        sync_threshold <= reg_wdata[8:0];
      if (write_tap_select)
        tap_select <= reg_wdata[6:0];
    end
  end

  // OVERFLOW EVENTS
  // The toggle falls back to zero when the ADC capture is reset, so its edges are not
  // counted while the soft reset holds the capture.
  logic overflow_sync;
  logic overflow_q;
  logic overflow_event;

  synchronizer #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n)
      overflow_q <= 1'b0;
    else
      overflow_q <= overflow_sync;
  end

  assign overflow_event = (overflow_sync != overflow_q) && !dp_in_reset;

  // OVERFLOW COUNT
  logic [15:0] overflow_count;
  logic        count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (reg_write | overflow_event),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_clk_n) begin
    if (!rst_clk_n)
      overflow_count <= 16'd0;
    else if (write_overflow_count)
      overflow_count <= {15'd0, overflow_event};
    else if (overflow_event && overflow_count != 16'hFFFF)
      overflow_count <= overflow_count + 16'd1;
  end

  // INTERRUPTS
  // A hardware event wins over a write-one-to-clear of the same bit in the same cycle.
  logic [3:0] irq_status;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {train_done, overflow_event, lock_lost, lock_gained};
  assign irq_clear  = write_irq_status ? reg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      irq_status <= 4'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // READ MUX
  logic [3:0] status;

  assign status = {tap_ready, dp_in_reset | ~init_done, trained, lock};

  // FRAME POSITION
  // The register follows the slots, so it reads 0 until the first slot after a reset.
  logic [9:0] frame_position_q;
  logic       position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_clk_n) begin
    if (!rst_clk_n)
      frame_position_q <= 10'd0;
    else
      frame_position_q <= frame_position;
  end

  always_comb begin
    case (reg_addr)
      ADDR_ID:             reg_rdata = CHIP_ID;
      ADDR_CTRL:           reg_rdata = {9'd0, train_en, mu_shift, soft_reset, run};
      ADDR_STATUS:         reg_rdata = {12'd0, status};
      ADDR_IRQ_STATUS:     reg_rdata = {12'd0, irq_status};
      ADDR_IRQ_ENABLE:     reg_rdata = {12'd0, irq_enable};
      ADDR_OVERFLOW_COUNT: reg_rdata = overflow_count;
      ADDR_BUFFER_LEVEL:   reg_rdata = {7'd0, buffer_level};
      ADDR_SYNC_THRESHOLD: reg_rdata = {7'd0, sync_threshold};
      ADDR_FRAME_POSITION: reg_rdata = {6'd0, frame_position_q};
      ADDR_TAP_SELECT:     reg_rdata = {9'd0, tap_select};
      ADDR_TAP_I:          reg_rdata = tap_i;
      ADDR_TAP_Q:          reg_rdata = tap_q;
      default:             reg_rdata = 16'd0;
    endcase
  end

endmodule
