// Slot timing, pilot acquisition, pilot stores and the training schedule of the equalizer.
module frame_control (
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic [8:0]  level_a,
  input  logic [8:0]  level_b,
  input  logic        sample_valid_a,
  input  logic        sample_valid_b,
  input  logic [31:0] sample_a,
  input  logic [31:0] sample_b,
  input  logic        run,
  input  logic [8:0]  sync_threshold,
  input  logic        train_en,
  input  logic [4:0]  pilot_phase,
  input  logic        pilot_phase_valid,
  input  logic        init_done,
  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic        pop,
  output logic        slot_start,
  output logic [9:0]  in_pos,
  output logic        x_valid,
  output logic [19:0] x_a,
  output logic [19:0] x_b,
  output logic        train_active,
  output logic [6:0]  train_k,
  output logic        train_x_valid,
  output logic [19:0] train_x_a,
  output logic [19:0] train_x_b,
  output logic        train_d_valid,
  output logic [9:0]  train_d_i,
  output logic [9:0]  train_d_q,
  output logic        swap,
  output logic        lock,
  output logic        trained,
  output logic        lock_gained,
  output logic        lock_lost,
  output logic        train_done,
  output logic        decode_en,
  output logic [1:0]  bist_pass,
  input  logic        scan_en
);

  localparam logic [9:0] TRAIN_START   = 10'd160;
  localparam logic [9:0] SWAP_POSITION = 10'd276;
  localparam logic [7:0] WINDOW_OFFSET = 8'd216;   // m_k = 2 in_pos + (in_pos mod 2) - 296, modulo 256
  localparam logic [4:0] TRAIN_READS   = 5'd24;

  // SLOTS
  logic       slot_begin;
  logic       slot_busy;
  logic [4:0] slot_cycle;

  slot_sequencer u_slot (
    .clk        (clk),
    .rst_dp_n   (rst_dp_n),
    .level_a    (level_a),
    .level_b    (level_b),
    .run        (run),
    .init_done  (init_done),
    .slot_begin (slot_begin),
    .slot_start (slot_start),
    .slot_busy  (slot_busy),
    .slot_cycle (slot_cycle),
    .pop        (pop)
  );

  // NEW SAMPLES
  assign x_valid = sample_valid_a;
  assign x_a     = {sample_a[25:16], sample_a[9:0]};
  assign x_b     = {sample_b[25:16], sample_b[9:0]};

  // PILOT SEARCH
  logic frame_set;

  pilot_search u_search (
    .clk            (clk),
    .rst_dp_n       (rst_dp_n),
    .slot_begin     (slot_begin),
    .slot_busy      (slot_busy),
    .slot_cycle     (slot_cycle),
    .x_valid        (x_valid),
    .x_sign         ({x_a[19], x_a[9], x_b[19], x_b[9]}),
    .sync_threshold (sync_threshold),
    .in_pos         (in_pos),
    .frame_set      (frame_set),
    .lock           (lock),
    .lock_gained    (lock_gained),
    .lock_lost      (lock_lost),
    .scan_en        (scan_en)
  );

  // PILOT CAPTURE
  logic second_sample;
  logic capture;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n)
      second_sample <= 1'b0;
    else if (slot_start)
      second_sample <= 1'b0;
    else if (x_valid)
      second_sample <= 1'b1;
  end

  assign capture = x_valid & frame_set & (in_pos[9:7] == 3'd0);

  // PILOT PHASE
  logic       phase_fresh;
  logic [4:0] phase_held;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n)
      phase_fresh <= 1'b0;
    else if (pilot_phase_valid)
      phase_fresh <= 1'b1;
    else if (slot_start && in_pos == 10'd0)
      phase_fresh <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pilot_phase_valid)
      phase_held <= pilot_phase;
  end

  // TRAINING PASS
  // The pass is decided at the start of the in_pos 160 slot and then runs to its swap, because lock
  // can only drop at in_pos 33 and frame positions move only while unlocked.
  logic pass_start;
  logic pass_running;
  logic train_slot;

  assign pass_start = in_pos == TRAIN_START;
  assign train_slot = slot_start & (in_pos >= TRAIN_START) & (in_pos < SWAP_POSITION)
                      & (pass_start ? (lock & train_en & phase_fresh) : pass_running);
  assign swap       = slot_start & (in_pos == SWAP_POSITION) & pass_running;
  assign train_done = swap;
  assign decode_en  = lock & trained;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      pass_running <= 1'b0;
      trained      <= 1'b0;
    end else begin
      if (slot_start && pass_start)
        pass_running <= train_slot;
      else if (swap)
        pass_running <= 1'b0;

      if (!lock)
        trained <= 1'b0;
      else if (swap)
        trained <= 1'b1;
    end
  end

  // TRAINING READS
  // Iteration k reads x(m_k) down to x(m_k - 23), one word a cycle from the first cycle of its slot.
  logic [4:0] reads_left;
  logic [7:0] read_address;
  logic [7:0] window_newest;
  logic       read;
  logic [7:0] store_address;

  assign window_newest = {in_pos[6:0], in_pos[0]} + WINDOW_OFFSET;
  assign read          = train_slot | (reads_left != 5'd0);
  assign store_address = capture ? {in_pos[6:0], second_sample}
                                 : (train_slot ? window_newest : read_address);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      reads_left <= 5'd0;
    end else if (train_slot) begin
      reads_left <= TRAIN_READS - 5'd1;
    end else if (reads_left != 5'd0) begin
      reads_left <= reads_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (train_slot)
      read_address <= window_newest - 8'd1;
    else if (reads_left != 5'd0)
      read_address <= read_address - 8'd1;
  end

  // PILOT STORES
  logic [1:0] pass_flag;

  pilot_store u_store_a (
    .clk          (clk),
    .rst_dp_n     (rst_dp_n),
    .write        (capture),
    .read         (read),
    .address      (store_address),
    .write_sample (x_a),
    .read_sample  (train_x_a),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .bist_pass    (pass_flag[0]),
    .scan_en      (scan_en)
  );

  pilot_store u_store_b (
    .clk          (clk),
    .rst_dp_n     (rst_dp_n),
    .write        (capture),
    .read         (read),
    .address      (store_address),
    .write_sample (x_b),
    .read_sample  (train_x_b),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .bist_pass    (pass_flag[1]),
    .scan_en      (scan_en)
  );

  assign bist_pass = pass_flag;

  // TRAINING STREAM
  // Read data arrives three cycles after the request, so the stream of one iteration runs from
  // slot cycle 3 into the first cycles of the next slot. train_k and train_active follow the stream.
  logic [2:0] stream_valid;
  logic [1:0] stream_first;
  logic [2:0] stream_last;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      stream_valid <= 3'b000;
      stream_first <= 2'b00;
      stream_last  <= 3'b000;
      train_active <= 1'b0;
    end else begin
      stream_valid <= {stream_valid[1:0], read};
      stream_first <= {stream_first[0], train_slot};
      stream_last  <= {stream_last[1:0], reads_left == 5'd1};
      if (stream_first[1])
        train_active <= 1'b1;
      else if (stream_last[2])
        train_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_first[1])
      train_k <= 7'(in_pos[6:0] - TRAIN_START[6:0]);
  end

  assign train_x_valid = stream_valid[2];

  // REFERENCE
  pilot_reference u_reference (
    .clk         (clk),
    .rst_dp_n    (rst_dp_n),
    .slot_start  (slot_start),
    .start       (train_slot),
    .first       (pass_start),
    .pilot_phase (phase_held),
    .d_valid     (train_d_valid),
    .d_i         (train_d_i),
    .d_q         (train_d_q),
    .scan_en     (scan_en)
  );

  // CHECKS
  // Checks wait for a first reset, since a random start state need not be a legal one.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  // Both buffers are popped in the same cycles, so the two antennas' samples must arrive together.
  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen) sample_valid_a == sample_valid_b)
    else $error("antenna samples arrived in different cycles");

endmodule
