`timescale 1ns/1ps

// Unit testbench of frame_control against the vectors of model/frame.py.
module frame_control_tb;

  localparam real PERIOD_NS    = 7.2727;
  localparam int  MAX_SAMPLES  = 32768;
  localparam int  MAX_SLOTS    = 16384;
  localparam int  MAX_TRAIN    = 24576;
  localparam int  BACKLOG      = 16;
  localparam int  CONTROL_CYCLE = 22;    // after the slot's decision, before the next slot can start
  localparam int  PHASE_CYCLE   = 10;

  // VECTORS
  logic [39:0] sample_vectors [MAX_SAMPLES];
  logic [63:0] slot_vectors [MAX_SLOTS];
  logic [46:0] train_vectors [MAX_TRAIN];
  logic [31:0] sizes [3];
  string       case_name;
  int          sample_total;
  int          slot_total;
  int          train_total;

  // DUT
  logic        clk = 1'b0;
  logic        rst_dp_n = 1'b0;
  logic [8:0]  level;
  logic        sample_valid;
  logic [31:0] sample_a;
  logic [31:0] sample_b;
  logic        run = 1'b0;
  logic [8:0]  sync_threshold = 9'd128;
  logic        train_en = 1'b1;
  logic [4:0]  pilot_phase = 5'd0;
  logic        pilot_phase_valid = 1'b0;
  logic        init_done = 1'b0;
  logic        pop;
  logic        slot_start;
  logic [9:0]  in_pos;
  logic        x_valid;
  logic [19:0] x_a;
  logic [19:0] x_b;
  logic        train_active;
  logic [6:0]  train_k;
  logic        train_x_valid;
  logic [19:0] train_x_a;
  logic [19:0] train_x_b;
  logic        train_d_valid;
  logic [9:0]  train_d_i;
  logic [9:0]  train_d_q;
  logic        swap;
  logic        lock;
  logic        trained;
  logic        lock_gained;
  logic        lock_lost;
  logic        train_done;
  logic        decode_en;
  logic [1:0]  bist_pass;

  frame_control dut (
    .clk               (clk),
    .rst_dp_n          (rst_dp_n),
    .level_a           (level),
    .level_b           (level),
    .sample_valid_a    (sample_valid),
    .sample_valid_b    (sample_valid),
    .sample_a          (sample_a),
    .sample_b          (sample_b),
    .run               (run),
    .sync_threshold    (sync_threshold),
    .train_en          (train_en),
    .pilot_phase       (pilot_phase),
    .pilot_phase_valid (pilot_phase_valid),
    .init_done         (init_done),
    .bist_en           (1'b0),
    .bist_cmd          (14'd0),
    .pop               (pop),
    .slot_start        (slot_start),
    .in_pos            (in_pos),
    .x_valid           (x_valid),
    .x_a               (x_a),
    .x_b               (x_b),
    .train_active      (train_active),
    .train_k           (train_k),
    .train_x_valid     (train_x_valid),
    .train_x_a         (train_x_a),
    .train_x_b         (train_x_b),
    .train_d_valid     (train_d_valid),
    .train_d_i         (train_d_i),
    .train_d_q         (train_d_q),
    .swap              (swap),
    .lock              (lock),
    .trained           (trained),
    .lock_gained       (lock_gained),
    .lock_lost         (lock_lost),
    .train_done        (train_done),
    .decode_en         (decode_en),
    .bist_pass         (bist_pass)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // INPUT BUFFER MODEL
  // One fill level serves both antennas. Every 2000 cycles the samples start to arrive either at
  // once up to a small backlog (back-to-back slots), or one every 13 or 20 cycles (idle cycles
  // between slots).
  int arrived = 0;
  int popped = 0;
  int arrival_gap = 1;
  int arrival_timer = 0;
  int rate_timer = 0;
  int read_index [2];
  logic [1:0] read_pending = 2'b00;

  function automatic logic [31:0] buffer_word(input logic [9:0] i, input logic [9:0] q);
    return {{6{i[9]}}, i, {6{q[9]}}, q};
  endfunction

  assign level        = 9'(arrived - popped);
  assign sample_valid = read_pending[1];
  assign sample_a     = buffer_word(sample_vectors[read_index[1]][39:30], sample_vectors[read_index[1]][29:20]);
  assign sample_b     = buffer_word(sample_vectors[read_index[1]][19:10], sample_vectors[read_index[1]][9:0]);

  always @(posedge clk) begin
    if (rate_timer == 0) begin
      rate_timer <= 2000;
      case ($urandom % 3)
        0: arrival_gap <= 1;
        1: arrival_gap <= 13;
        default: arrival_gap <= 20;
      endcase
    end else begin
      rate_timer <= rate_timer - 1;
    end

    if (arrival_timer == 0) begin
      arrival_timer <= arrival_gap - 1;
      if (arrived < sample_total && arrived - popped < BACKLOG)
        arrived <= arrived + 1;
    end else begin
      arrival_timer <= arrival_timer - 1;
    end

    if (pop)
      popped <= popped + 1;
    read_pending  <= {read_pending[0], pop};
    read_index[0] <= popped;
    read_index[1] <= read_index[0];
  end

  // SLOT EXPECTATIONS
  // Control fields [18:0]: reset before the slot, long reset, TRAIN_EN, pilot_phase pulse and value,
  // threshold, pause for RUN. Expected fields from bit 19: in_pos, lock, trained, decode_en, the
  // pulses lock_gained, lock_lost, train_done and swap, training slot, k, d_i and d_q.
  int slot = -1;
  int slot_cycle = 0;
  int train_index = 0;
  int errors = 0;
  int gained_count = 0;
  int lost_count = 0;
  int done_count = 0;
  int swap_count = 0;
  int reference_count = 0;
  int stream_count = 0;
  int lock_slots = 0;
  int train_slots = 0;
  int adjacent_slots = 0;

  function automatic logic [44:0] expected(input int index);
    return slot_vectors[index][63:19];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR slot %0d (%s): %s", slot, case_name, message);
  endtask

  task automatic finish_slot(input int index);
    logic [44:0] want;
    if (index < 0)
      return;
    want = expected(index);
    if (gained_count != int'(want[13]))
      fail($sformatf("lock_gained pulses %0d, expected %0d", gained_count, want[13]));
    if (lost_count != int'(want[14]))
      fail($sformatf("lock_lost pulses %0d, expected %0d", lost_count, want[14]));
    if (done_count != int'(want[15]))
      fail($sformatf("train_done pulses %0d, expected %0d", done_count, want[15]));
    if (swap_count != int'(want[16]))
      fail($sformatf("swap pulses %0d, expected %0d", swap_count, want[16]));
    if (reference_count != int'(want[17]))
      fail($sformatf("reference samples %0d, expected %0d", reference_count, want[17]));
    gained_count    = 0;
    lost_count      = 0;
    done_count      = 0;
    swap_count      = 0;
    reference_count = 0;
  endtask

  // CHECKS
  always @(posedge clk) begin
    logic [44:0] want;
    logic [46:0] word;

    if (rst_dp_n && $isunknown({pop, slot_start, in_pos, x_valid, train_active, train_x_valid, train_d_valid, swap,
                                lock, trained, lock_gained, lock_lost, train_done, decode_en}))
      fail("control output unknown");

    if (rst_dp_n && slot_start) begin
      finish_slot(slot);
      adjacent_slots += int'(slot_cycle == 23);
      slot++;
      slot_cycle = 0;
      want = expected(slot);
      if (in_pos != want[9:0])
        fail($sformatf("in_pos %0d, expected %0d", in_pos, want[9:0]));
      if ({decode_en, trained, lock} != want[12:10])
        fail($sformatf("decode_en, trained, lock %b, expected %b", {decode_en, trained, lock}, want[12:10]));
      lock_slots  += int'(lock);
      train_slots += int'(want[17]);
    end else begin
      slot_cycle++;
    end

    if (rst_dp_n) begin
      gained_count += int'(lock_gained);
      lost_count   += int'(lock_lost);
      done_count   += int'(train_done);
      swap_count   += int'(swap);
    end

    if (rst_dp_n && train_x_valid) begin
      if (train_index >= train_total) begin
        fail("training sample beyond the expected stream");
      end else begin
        word = train_vectors[train_index];
        if (!train_active || train_k != word[46:40] || train_x_a != word[39:20] || train_x_b != word[19:0])
          fail($sformatf("training sample %0d: active %b k %0d A %05h B %05h, expected k %0d A %05h B %05h",
                         train_index, train_active, train_k, train_x_a, train_x_b,
                         word[46:40], word[39:20], word[19:0]));
        train_index++;
      end
    end

    if (rst_dp_n && train_d_valid) begin
      want = expected(slot);
      reference_count++;
      if (!want[17] || train_k != want[24:18] || train_d_i != want[34:25] || train_d_q != want[44:35])
        fail($sformatf("reference k %0d (%0d, %0d), expected k %0d (%0d, %0d)", train_k,
                       $signed(train_d_i), $signed(train_d_q), want[24:18],
                       $signed(want[34:25]), $signed(want[44:35])));
    end

    if (rst_dp_n && train_active)
      stream_count++;
  end

  // CONTROL SEQUENCE
  // The controls of slot n are applied in cycle CONTROL_CYCLE of slot n - 1. A reset or a RUN pause
  // before slot n holds RUN low from then on, so that slot n waits for it.
  task automatic apply_controls(input int index);
    logic [18:0] control;
    control        = slot_vectors[index][18:0];
    train_en       <= control[2];
    sync_threshold <= control[17:9];
  endtask

  task automatic reset_data_path(input bit long_hold);
    int hold;
    int settle;
    run <= 1'b0;
    repeat (8) @(posedge clk);
    rst_dp_n  <= 1'b0;
    init_done <= 1'b0;
    hold = long_hold ? 3000 : 1 + int'($urandom % 4);
    repeat (hold) @(posedge clk);
    rst_dp_n <= 1'b1;
    settle = int'($urandom % 3) * 10;
    repeat (settle) @(posedge clk);
    init_done <= 1'b1;
    run       <= 1'b1;
  endtask

  initial begin
    logic [18:0] control;
    int watchdog;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "acquire";
    $readmemh({"tests/cases/frame_control/", case_name, "_sizes.hex"}, sizes);
    $readmemh({"tests/cases/frame_control/", case_name, "_samples.hex"}, sample_vectors);
    $readmemh({"tests/cases/frame_control/", case_name, "_slots.hex"}, slot_vectors);
    $readmemh({"tests/cases/frame_control/", case_name, "_train.hex"}, train_vectors);
    sample_total = int'(sizes[0]);
    slot_total   = int'(sizes[1]);
    train_total  = int'(sizes[2]);
    watchdog     = 64 * slot_total + 20000;

    apply_controls(0);
    repeat (5) @(posedge clk);
    rst_dp_n <= 1'b1;
    repeat (3) @(posedge clk);
    init_done <= 1'b1;
    run       <= 1'b1;

    fork
      begin
        while (slot < slot_total - 1 || slot_cycle < 40) begin
          @(posedge clk);
          #1;
          if (slot >= 0 && slot < slot_total - 1 && slot_cycle == PHASE_CYCLE) begin
            control = slot_vectors[slot][18:0];
            if (control[3]) begin
              pilot_phase       <= control[8:4];
              pilot_phase_valid <= 1'b1;
            end
          end else begin
            pilot_phase_valid <= 1'b0;
          end
          if (slot >= 0 && slot < slot_total - 1 && slot_cycle == CONTROL_CYCLE) begin
            control = slot_vectors[slot + 1][18:0];
            apply_controls(slot + 1);
            if (control[0]) begin
              reset_data_path(control[1]);
            end else if (control[18]) begin
              run <= 1'b0;
              repeat (300) @(posedge clk);
              run <= 1'b1;
            end
          end
        end
      end
      begin
        repeat (watchdog) @(posedge clk);
        fail("watchdog expired");
      end
    join_any
    disable fork;

    finish_slot(slot);
    if (slot != slot_total - 1)
      fail($sformatf("%0d slots run, expected %0d", slot + 1, slot_total));
    if (train_index != train_total)
      fail($sformatf("%0d training samples, expected %0d", train_index, train_total));
    $display("%s: %0d slots, %0d back to back, %0d locked, %0d training slots, %0d training samples",
             case_name, slot + 1, adjacent_slots, lock_slots, train_slots, train_index);
    if (errors == 0)
      $display("PASS");
    else
      $error("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
