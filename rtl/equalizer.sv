// Equalizer group: slot schedule, both antennas, LMS error, combiner, tap initialization and snapshot.
module equalizer (
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic        slot_start,
  input  logic [9:0]  in_pos,
  input  logic        x_valid,
  input  logic [19:0] x_a,
  input  logic [19:0] x_b,
  input  logic        train_active,
  input  logic [6:0]  train_k,
  input  logic        train_x_valid,
  input  logic [19:0] train_x_a,
  input  logic [19:0] train_x_b,
  input  logic        train_d_valid,
  input  logic [9:0]  train_d_i,
  input  logic [9:0]  train_d_q,
  input  logic        swap,
  input  logic [3:0]  mu_shift,
  input  logic [6:0]  tap_select,
  input  logic        tap_select_write,
  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic        init_done,
  output logic        y_valid,
  output logic [7:0]  y0_i,
  output logic [7:0]  y0_q,
  output logic [7:0]  y1_i,
  output logic [7:0]  y1_q,
  output logic [9:0]  y_pos,
  output logic        tap_ready,
  output logic [15:0] tap_i,
  output logic [15:0] tap_q,
  output logic [3:0]  bist_pass,
  input  logic        scan_en
);

  // SLOT SCHEDULE
  // Every event of a slot sits at a fixed age, counted in cycles from its slot_start. Taps are
  // handled in two bursts of six (burst offsets 0 to 5 and 12 to 17). The training stream of
  // frame control arrives at ages 3 to 26, and the schedule below is built around that.
  localparam int STREAM_AGE   = 3;
  localparam int SHIFT_AGE    = 10;
  localparam int A_READ_AGE   = 11;
  localparam int FIRST_AGE    = 12;      // multiplier 1 operand, active taps
  localparam int FIRST_SUM    = 14;
  localparam int SECOND_AGE   = 14;      // multiplier 2 operand, active taps
  localparam int SECOND_SUM   = 16;
  localparam int B_READ_AGE   = 15;
  localparam int UPDATE_AGE   = 18;      // multiplier 1 operand, previous training window
  localparam int ERROR_AGE    = 19;
  localparam int ADD_AGE      = 20;
  localparam int FILTER_AGE   = 20;      // multiplier 2 operand, current training window
  localparam int B_WRITE_AGE  = 21;
  localparam int TRAIN_SUM    = 22;
  localparam int OUTPUT_AGE   = 34;
  localparam int COMBINE_AGE  = 35;
  localparam int TAIL_AGE     = 36;
  localparam int LMS_SUM_AGE  = 40;
  localparam int LMS_LOAD_AGE = 41;
  localparam int LAST_AGE     = 41;

  typedef struct packed {
    logic       live;
    logic [5:0] age;
    logic       bank;                    // active bank of the slot
    logic       copy;                    // bank copy after a swap
    logic       train;
    logic       odd;
    logic       first;                   // iteration 0
    logic [3:0] mu;
    logic [9:0] position;
  } lane_t;

  typedef struct packed {
    logic       window_shift;
    logic       active_read;
    logic [3:0] active_tap;
    logic       active_bank;
    logic       first_from_window;
    logic [3:0] first_position;
    logic       first_group;
    logic [2:0] first_index;
    logic       long_shift;
    logic       first_accumulate;
    logic       first_clear;
    logic       second_from_window;
    logic [3:0] second_position;
    logic       second_group;
    logic       second_accumulate;
    logic       second_clear;
    logic       training_read;
    logic       training_write;
    logic [3:0] training_tap;
    logic       training_bank;
    logic       use_error;
    logic       use_update;
    logic       update;
    logic       update_zero;
    logic [3:0] mu;
    logic       training_accumulate;
    logic       training_clear;
    logic       tail_capture;
    logic       output_sum;
    logic       combine;
    logic [9:0] position;
    logic       lms_sum;
    logic       lms_load;
    logic       lms_odd;
  } control_t;

  function automatic logic in_burst(input int offset);
    return (offset >= 0 && offset < 6) || (offset >= 12 && offset < 18);
  endfunction

  function automatic logic [3:0] burst_tap(input int offset);
    return 4'((offset < 6) ? offset : offset - 6);
  endfunction

  function automatic logic [2:0] burst_index(input int offset);
    return 3'((offset < 6) ? offset : offset - 12);
  endfunction

  function automatic control_t decode(input lane_t lane);
    control_t control;
    int       age;
    logic     training;
    control  = '0;
    age      = int'(lane.age) + 1;
    training = lane.train | lane.copy;
    if (!lane.live)
      return control;

    // ACTIVE FILTER
    control.window_shift = age == SHIFT_AGE;
    if (in_burst(age - A_READ_AGE)) begin
      control.active_read = 1'b1;
      control.active_tap  = burst_tap(age - A_READ_AGE);
      control.active_bank = lane.bank;
    end
    if (in_burst(age - FIRST_AGE)) begin
      control.first_from_window = 1'b1;
      control.first_position    = burst_tap(age - FIRST_AGE);
    end
    if (in_burst(age - FIRST_SUM)) begin
      control.first_accumulate = 1'b1;
      control.first_clear      = age == FIRST_SUM;
    end
    if (in_burst(age - SECOND_AGE)) begin
      control.second_from_window = 1'b1;
      control.second_position    = burst_tap(age - SECOND_AGE);
    end
    if (in_burst(age - SECOND_SUM)) begin
      control.second_accumulate = 1'b1;
      control.second_clear      = age == SECOND_SUM;
    end

    // TRAINING AND BANK COPY
    if (training && in_burst(age - B_READ_AGE)) begin
      control.training_read = 1'b1;
      control.training_tap  = burst_tap(age - B_READ_AGE);
      control.training_bank = lane.copy ? lane.bank : ~lane.bank;
    end
    if (lane.train && in_burst(age - UPDATE_AGE)) begin
      control.first_group = age - UPDATE_AGE >= 12;
      control.first_index = burst_index(age - UPDATE_AGE);
      control.long_shift  = lane.odd;
    end
    control.use_error = lane.train && in_burst(age - ERROR_AGE);
    if (training && in_burst(age - ADD_AGE)) begin
      control.update      = 1'b1;
      control.update_zero = lane.copy | lane.first;
      control.mu          = lane.mu;
    end
    if (lane.train && in_burst(age - FILTER_AGE))
      control.second_group = age - FILTER_AGE >= 12;
    if (training && in_burst(age - B_WRITE_AGE)) begin
      control.training_write = 1'b1;
      control.training_tap   = burst_tap(age - B_WRITE_AGE);
      control.training_bank  = ~lane.bank;
    end
    control.use_update = lane.train && in_burst(age - B_WRITE_AGE);
    if (lane.train && in_burst(age - TRAIN_SUM)) begin
      control.training_accumulate = 1'b1;
      control.training_clear      = age == TRAIN_SUM;
    end
    control.tail_capture = lane.train && age == TAIL_AGE;

    // OUTPUTS
    control.output_sum = age == OUTPUT_AGE;
    if (age == COMBINE_AGE) begin
      control.combine  = 1'b1;
      control.position = lane.position - 10'd6;
    end
    control.lms_sum = lane.train && age == LMS_SUM_AGE;
    if (lane.train && age == LMS_LOAD_AGE) begin
      control.lms_load = 1'b1;
      control.lms_odd  = lane.odd;
    end
    return control;
  endfunction

  // SLOT LANES
  // Slots start at least 24 cycles apart and live for 42 cycles, so two lanes take turns.
  lane_t    lane [2];
  logic     next_lane;
  logic     active_bank;
  control_t control_next;

  // The MAC-unit fields are taken from control_next and registered in each unit, so these bits
  // of control stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  control_t control;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      lane[0]     <= '0;
      lane[1]     <= '0;
      next_lane   <= 1'b0;
      active_bank <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (lane[index].live) begin
          lane[index].age <= lane[index].age + 6'd1;
          if (int'(lane[index].age) == LAST_AGE)
            lane[index].live <= 1'b0;
          if (int'(lane[index].age) == STREAM_AGE) begin
            lane[index].train <= train_active & train_x_valid;
            lane[index].odd   <= train_k[0];
            lane[index].first <= train_k == 7'd0;
            lane[index].mu    <= mu_shift;
          end
        end
      end
      if (slot_start) begin
        lane[next_lane]          <= '0;
        lane[next_lane].live     <= 1'b1;
        lane[next_lane].age      <= 6'd1;
        lane[next_lane].bank     <= active_bank ^ swap;
        lane[next_lane].copy     <= swap;
        lane[next_lane].position <= in_pos;
        next_lane                <= ~next_lane;
        active_bank              <= active_bank ^ swap;
      end
    end
  end

  assign control_next = decode(lane[0]) | decode(lane[1]);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n)
      control <= '0;
    else
      control <= control_next;
  end

  // TAP INITIALIZATION
  // Every word of both banks is written once after a data-path reset, before the first slot.
  // The writes start from a register, so the stores see no access while the reset holds, which
  // MBIST needs around the edges of BIST_EN.
  logic [5:0] init_count;
  logic       init_write;

  assign init_done = init_count[5];

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      init_count <= 6'd0;
      init_write <= 1'b0;
    end else begin
      init_write <= ~init_done & ~(init_write & init_count[4:0] == 5'd31);
      if (init_write)
        init_count <= init_count + 6'd1;
    end
  end

  // TAP SNAPSHOT
  // The read waits for a cycle in which port A is idle and port B writes nothing, so it never
  // meets an active read or a training write of the same word. A read overtaken by a newer
  // TAP_SELECT write is dropped, and the newer one is read instead.
  logic       snapshot_pending;
  logic [2:0] snapshot_wait;
  logic [3:0] snapshot_read;
  logic [4:0] snapshot_address;
  logic [6:0] snapshot_select;
  logic       snapshot_issue;

  assign snapshot_issue = snapshot_pending & init_done & ~control_next.active_read
                          & ~control_next.training_write;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      snapshot_pending <= 1'b0;
      snapshot_wait    <= 3'b000;
      snapshot_read    <= 4'd0;
      tap_ready        <= 1'b0;
    end else begin
      snapshot_wait <= {snapshot_wait[1:0], snapshot_issue};
      snapshot_read <= 4'd0;
      if (tap_select_write) begin
        snapshot_pending <= 1'b1;
        tap_ready        <= 1'b0;
      end else if (snapshot_issue) begin
        snapshot_pending <= 1'b0;
        snapshot_read[{snapshot_select[5], snapshot_select[4:0] >= 5'd12}] <= 1'b1;
      end else if (snapshot_wait[2] && !snapshot_pending) begin
        tap_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_select_write)
      snapshot_select <= tap_select;
    if (snapshot_issue) begin
      snapshot_address[4]   <= active_bank ^ snapshot_select[6];
      snapshot_address[3:0] <= (snapshot_select[4:0] >= 5'd12) ? 4'(snapshot_select[4:0] - 5'd12)
                                                                : snapshot_select[3:0];
    end
  end

  // ANTENNAS
  // The controls of the MAC units leave here one cycle early, and each unit registers them.
  logic signed [12:0] y0_i_ant [2];
  logic signed [12:0] y0_q_ant [2];
  logic signed [12:0] y1_i_ant [2];
  logic signed [12:0] y1_q_ant [2];
  logic signed [29:0] training_i [2][2];
  logic signed [29:0] training_q [2][2];
  logic [31:0]        active_data [2][2];
  logic [11:0]        error_i;
  logic [11:0]        error_q;
  logic [19:0]        x_sample [2];
  logic [19:0]        train_sample [2];

  assign x_sample[0]     = x_a;
  assign x_sample[1]     = x_b;
  assign train_sample[0] = train_x_a;
  assign train_sample[1] = train_x_b;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    eq_antenna u_antenna (
      .clk                 (clk),
      .rst_dp_n            (rst_dp_n),
      .x_valid             (x_valid),
      .x                   (x_sample[antenna]),
      .train_x             (train_sample[antenna]),
      .window_shift        (control.window_shift),
      .tail_capture        (control.tail_capture),
      .first_from_window   (control.first_from_window),
      .first_position      (control.first_position),
      .first_group         (control.first_group),
      .first_index         (control.first_index),
      .long_shift          (control.long_shift),
      .second_from_window  (control.second_from_window),
      .second_position     (control.second_position),
      .second_group        (control.second_group),
      .use_error           (control_next.use_error),
      .use_update          (control_next.use_update),
      .first_accumulate    (control_next.first_accumulate),
      .first_clear         (control_next.first_clear),
      .second_accumulate   (control_next.second_accumulate),
      .second_clear        (control_next.second_clear),
      .update              (control_next.update),
      .update_zero         (control_next.update_zero),
      .mu_shift            (control_next.mu),
      .training_accumulate (control_next.training_accumulate),
      .training_clear      (control_next.training_clear),
      .output_sum          (control.output_sum),
      .error_i             (error_i),
      .error_q             (error_q),
      .active_read         (control.active_read),
      .active_tap          (control.active_tap),
      .active_bank         (control.active_bank),
      .snapshot_read       (snapshot_read[2 * antenna +: 2]),
      .snapshot_address    (snapshot_address),
      .training_read       (control.training_read),
      .training_write      (control.training_write),
      .training_tap        (control.training_tap),
      .training_bank       (control.training_bank),
      .init_write          (init_write),
      .init_address        (init_count[4:0]),
      .y0_i                (y0_i_ant[antenna]),
      .y0_q                (y0_q_ant[antenna]),
      .y1_i                (y1_i_ant[antenna]),
      .y1_q                (y1_q_ant[antenna]),
      .training_i          (training_i[antenna]),
      .training_q          (training_q[antenna]),
      .active_data         (active_data[antenna]),
      .bist_en             (bist_en),
      .bist_cmd            (bist_cmd),
      .bist_pass           (bist_pass[2 * antenna +: 2]),
      .scan_en             (scan_en)
    );
  end

  // SNAPSHOT DATA
  logic [31:0] snapshot_data;

  assign snapshot_data = active_data[snapshot_select[5]][snapshot_select[4:0] >= 5'd12];

  // Reset so TAP_I and TAP_Q read 0 before the first snapshot, whatever the power-up state.
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_wait[2] & ~snapshot_pending),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      tap_i <= 16'd0;
      tap_q <= 16'd0;
    end else begin
      tap_i <= snapshot_data[31:16];
      tap_q <= snapshot_data[15:0];
    end
  end

  // LMS ERROR
  lms_error u_error (
    .clk        (clk),
    .d_valid    (train_d_valid),
    .d_odd      (train_k[0]),
    .d_i        (train_d_i),
    .d_q        (train_d_q),
    .a_i        (training_i[0]),
    .a_q        (training_q[0]),
    .b_i        (training_i[1]),
    .b_q        (training_q[1]),
    .output_sum (control.lms_sum),
    .error_load (control.lms_load),
    .error_odd  (control.lms_odd),
    .e_i        (error_i),
    .e_q        (error_q),
    .scan_en    (scan_en)
  );

  // COMBINER
  combiner u_combiner (
    .clk      (clk),
    .rst_dp_n (rst_dp_n),
    .combine  (control.combine),
    .position (control.position),
    .a0_i     (y0_i_ant[0]),
    .a0_q     (y0_q_ant[0]),
    .a1_i     (y1_i_ant[0]),
    .a1_q     (y1_q_ant[0]),
    .b0_i     (y0_i_ant[1]),
    .b0_q     (y0_q_ant[1]),
    .b1_i     (y1_i_ant[1]),
    .b1_q     (y1_q_ant[1]),
    .y_valid  (y_valid),
    .y0_i     (y0_i),
    .y0_q     (y0_q),
    .y1_i     (y1_i),
    .y1_q     (y1_q),
    .y_pos    (y_pos),
    .scan_en  (scan_en)
  );

  // CHECKS
  // The lanes and the fixed ages hold only if slots start at least 24 cycles apart and the
  // training stream of a training slot runs through ages 3 to 26 without a gap.
  logic [5:0] since_start;
  logic       stream_due;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n)
      since_start <= 6'd63;
    else if (slot_start)
      since_start <= 6'd1;
    else if (since_start != 6'd63)
      since_start <= since_start + 6'd1;
  end

  assign stream_due = (lane[0].live & lane[0].train & lane[0].age >= 6'd4 & lane[0].age <= 6'd26)
                      | (lane[1].live & lane[1].train & lane[1].age >= 6'd4 & lane[1].age <= 6'd26);

  // Checks wait for a first reset, since a random start state need not be a legal one.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen) slot_start |-> since_start >= 6'd24)
    else $error("slot started less than 24 cycles after the previous one");

  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen) stream_due |-> train_x_valid)
    else $error("training stream missing a sample at its fixed slot age");

  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen)
                   x_valid |-> since_start < 6'(SHIFT_AGE) || since_start == 6'd63)
    else $error("new sample arrived after the window shift of its slot");

  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen) slot_start |-> init_done)
    else $error("slot started during tap initialization");

endmodule
