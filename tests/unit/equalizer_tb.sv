// Unit testbench of the equalizer group against vectors from its bit-true model.
`timescale 1ns / 1ps

module equalizer_tb;

  localparam int    RECORD      = 64;
  localparam int    MAX_SLOTS   = 256;
  localparam int    TAP_WORDS   = 96;
  localparam int    OUTPUT_AGE  = 36;    // y_valid, counted from the slot's slot_start
  localparam int    STREAM_AGE  = 3;
  localparam int    D_AGE       = 11;
  localparam real   HALF_PERIOD = 3.63635;

  // DEVICE
  logic        clk = 1'b0;
  logic        rst_dp_n = 1'b0;
  logic        slot_start = 1'b0;
  logic [9:0]  in_pos = '0;
  logic        x_valid = 1'b0;
  logic [19:0] x_a = '0;
  logic [19:0] x_b = '0;
  logic        train_active = 1'b0;
  logic [6:0]  train_k = '0;
  logic        train_x_valid = 1'b0;
  logic [19:0] train_x_a = '0;
  logic [19:0] train_x_b = '0;
  logic        train_d_valid = 1'b0;
  logic [9:0]  train_d_i = '0;
  logic [9:0]  train_d_q = '0;
  logic        swap = 1'b0;
  logic [3:0]  mu_shift = 4'd9;
  logic [6:0]  tap_select = '0;
  logic        tap_select_write = 1'b0;
  logic        init_done;
  logic        y_valid;
  logic [7:0]  y0_i;
  logic [7:0]  y0_q;
  logic [7:0]  y1_i;
  logic [7:0]  y1_q;
  logic [9:0]  y_pos;
  logic        tap_ready;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [3:0]  bist_pass;

  always #(HALF_PERIOD) clk = ~clk;

  equalizer dut (
    .clk              (clk),
    .rst_dp_n         (rst_dp_n),
    .slot_start       (slot_start),
    .in_pos           (in_pos),
    .x_valid          (x_valid),
    .x_a              (x_a),
    .x_b              (x_b),
    .train_active     (train_active),
    .train_k          (train_k),
    .train_x_valid    (train_x_valid),
    .train_x_a        (train_x_a),
    .train_x_b        (train_x_b),
    .train_d_valid    (train_d_valid),
    .train_d_i        (train_d_i),
    .train_d_q        (train_d_q),
    .swap             (swap),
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
    .bist_pass        (bist_pass)
  );

  // VECTORS
  logic [31:0] slots [1 + RECORD * MAX_SLOTS];
  logic [31:0] taps [TAP_WORDS];
  int          slot_count;
  int          errors = 0;
  string       name;

  function automatic logic [31:0] field(input int slot, input int word);
    return slots[1 + RECORD * slot + word];
  endfunction

  // SLOT DRIVER
  // Drives frame control's timing: samples at slot ages 2 and 3, the training stream at ages 3
  // to 26 (into the next slot), the reference at age 11, and optional idle cycles between slots.
  longint cycle = 0;
  longint start_cycle [MAX_SLOTS];
  int     started = 0;
  longint next_start = -1;
  bit     driving = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    slot_start    <= 1'b0;
    swap          <= 1'b0;
    x_valid       <= 1'b0;
    train_x_valid <= 1'b0;
    train_active  <= 1'b0;
    train_d_valid <= 1'b0;
    if (driving) begin
      if (started < slot_count && cycle + 1 == next_start) begin
        start_cycle[started] = cycle + 1;
        slot_start <= 1'b1;
        in_pos     <= field(started, 0)[9:0];
        swap       <= field(started, 0)[18];
        mu_shift   <= field(started, 0)[23:20];
        next_start  = cycle + 1 + 24 + longint'(field(started, 0)[31:24]);
        started++;
      end
      for (int slot = started - 2; slot < started; slot++) begin
        longint age;
        if (slot < 0)
          continue;
        age = cycle + 1 - start_cycle[slot];
        if (age == 2 || age == 3) begin
          x_valid <= 1'b1;
          x_a     <= field(slot, 1 + int'(age) - 2)[19:0];
          x_b     <= field(slot, 3 + int'(age) - 2)[19:0];
        end
        if (field(slot, 0)[17] && age >= STREAM_AGE && age < STREAM_AGE + 24) begin
          train_active  <= 1'b1;
          train_k       <= field(slot, 0)[16:10];
          train_x_valid <= 1'b1;
          train_x_a     <= field(slot, 6 + int'(age) - STREAM_AGE)[19:0];
          train_x_b     <= field(slot, 30 + int'(age) - STREAM_AGE)[19:0];
        end
        if (field(slot, 0)[17] && age == D_AGE) begin
          train_d_valid <= 1'b1;
          train_d_i     <= field(slot, 5)[19:10];
          train_d_q     <= field(slot, 5)[9:0];
        end
      end
    end
  end

  // OUTPUT CHECK
  int outputs = 0;

  always @(posedge clk) begin
    if (rst_dp_n && y_valid) begin
      if (!driving || outputs >= started) begin
        $error("y_valid without a slot");
        errors++;
      end else begin
        if ({y0_i, y0_q, y1_i, y1_q} !== field(outputs, 54) || y_pos !== field(outputs, 55)[9:0]) begin
          $error("slot %0d: y %h pos %0d, model %h pos %0d", outputs, {y0_i, y0_q, y1_i, y1_q}, y_pos,
                 field(outputs, 54), field(outputs, 55));
          errors++;
        end
        if (cycle + 1 - start_cycle[outputs] != OUTPUT_AGE) begin
          $error("slot %0d: y_valid at age %0d", outputs, cycle + 1 - start_cycle[outputs]);
          errors++;
        end
        outputs++;
      end
    end
  end

  // TAP SNAPSHOT OVER THE REGISTER PATH
  task automatic snapshot(input int antenna, input int bank, input int tap, output logic [31:0] value);
    int wait_cycles;
    @(negedge clk);
    tap_select       <= 7'((bank << 6) | (antenna << 5) | tap);
    tap_select_write <= 1'b1;
    @(negedge clk);
    tap_select_write <= 1'b0;
    wait_cycles = 0;
    while (!tap_ready && wait_cycles < 64) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!tap_ready) begin
      $error("tap snapshot not ready after 64 cycles");
      errors++;
    end
    value = {tap_i, tap_q};
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int          mismatches;
    longint      snapshot_cycle;

    if (!$value$plusargs("case=%s", name))
      name = "nominal";
    $readmemh({"tests/cases/equalizer/", name, "_slots.hex"}, slots);
    $readmemh({"tests/cases/equalizer/", name, "_taps.hex"}, taps);
    slot_count = int'(slots[0]);

    // Reset and tap initialization
    repeat (3) @(negedge clk);
    rst_dp_n = 1'b1;
    @(posedge clk);
    if (init_done) begin
      $error("init_done high in the first cycle after reset");
      errors++;
    end
    wait (init_done);
    @(negedge clk);
    snapshot(0, 0, 12, value);
    if (value !== 32'h2000_0000) begin
      $error("tap 12 after initialization is %h", value);
      errors++;
    end

    // Slots of the case, with a snapshot of an active tap under traffic before the swap
    next_start = cycle + 2;
    driving    = 1'b1;
    wait (started == 8);
    snapshot_cycle = cycle;
    snapshot(1, 0, 12, value);
    if (value !== 32'h2000_0000 || cycle - snapshot_cycle > 16) begin
      $error("snapshot under traffic: %h after %0d cycles", value, cycle - snapshot_cycle);
      errors++;
    end
    wait (started == slot_count);
    repeat (60) @(negedge clk);
    if (outputs != slot_count) begin
      $error("%0d outputs for %0d slots", outputs, slot_count);
      errors++;
    end

    // Taps after the pass, both banks of both antennas
    mismatches = 0;
    for (int antenna = 0; antenna < 2; antenna++)
      for (int bank = 0; bank < 2; bank++)
        for (int tap = 0; tap < 24; tap++) begin
          snapshot(antenna, bank, tap, value);
          if (value !== taps[48 * antenna + 24 * bank + tap]) begin
            $error("antenna %0d bank %0d tap %0d: %h, model %h", antenna, bank, tap, value,
                   taps[48 * antenna + 24 * bank + tap]);
            mismatches++;
          end
        end
    errors += mismatches;

    // Data-path reset in mid-slot: outputs stop and the taps return to their initial set
    driving    = 1'b0;
    started    = 0;
    outputs    = 0;
    slot_count = 1;
    next_start = cycle + 2;
    driving    = 1'b1;
    repeat (20) @(negedge clk);
    rst_dp_n = 1'b0;
    repeat (2) @(negedge clk);
    driving  = 1'b0;
    rst_dp_n = 1'b1;
    repeat (60) @(negedge clk);
    if (y_valid || outputs != 0) begin
      $error("output after a reset in mid-slot");
      errors++;
    end
    snapshot(1, 1, 12, value);
    if (value !== 32'h2000_0000) begin
      $error("training tap 12 after reset is %h", value);
      errors++;
    end
    snapshot(1, 0, 5, value);
    if (value !== 32'd0) begin
      $error("active tap 5 after reset is %h", value);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(HALF_PERIOD * 2 * 20000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
