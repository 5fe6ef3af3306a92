// Equalizer of one antenna: sample windows, operand selection for its two MAC units and their sum.
module eq_antenna (
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic        x_valid,
  input  logic [19:0] x,
  input  logic [19:0] train_x,
  input  logic        window_shift,
  input  logic        tail_capture,
  input  logic        first_from_window,
  input  logic [3:0]  first_position,
  input  logic        first_group,
  input  logic [2:0]  first_index,
  input  logic        long_shift,        // m_k - m_(k-1) = 3, odd k
  input  logic        second_from_window,
  input  logic [3:0]  second_position,
  input  logic        second_group,
  input  logic        use_error,
  input  logic        use_update,
  input  logic        first_accumulate,
  input  logic        first_clear,
  input  logic        second_accumulate,
  input  logic        second_clear,
  input  logic        update,
  input  logic        update_zero,
  input  logic [3:0]  mu_shift,
  input  logic        training_accumulate,
  input  logic        training_clear,
  input  logic        output_sum,
  input  logic [11:0] error_i,
  input  logic [11:0] error_q,
  input  logic        active_read,
  input  logic [3:0]  active_tap,
  input  logic        active_bank,
  input  logic [1:0]  snapshot_read,     // one a unit
  input  logic [4:0]  snapshot_address,
  input  logic        training_read,
  input  logic        training_write,
  input  logic [3:0]  training_tap,
  input  logic        training_bank,
  input  logic        init_write,
  input  logic [4:0]  init_address,
  output logic signed [12:0] y0_i,
  output logic signed [12:0] y0_q,
  output logic signed [12:0] y1_i,
  output logic signed [12:0] y1_q,
  output logic signed [29:0] training_i [2],
  output logic signed [29:0] training_q [2],
  output logic [31:0] active_data [2],
  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic [1:0]  bist_pass,
  input  logic        scan_en
);

  localparam int WINDOW = 25;
  localparam int CHAIN  = 23;

  function automatic logic signed [12:0] antenna_round(input logic signed [29:0] low,
                                                       input logic signed [29:0] high);
    logic signed [30:0] sum;
    logic signed [16:0] rounded;
    sum     = 31'(low) + 31'(high) + 31'sd8192;
    rounded = 17'(sum >>> 14);
    if (rounded > 17'sd4095)
      return 13'sh0FFF;
    else if (rounded < -17'sd4096)
      return 13'sh1000;
    else
      return rounded[12:0];
  endfunction

  // ACTIVE WINDOW
  // New samples wait in the staging pair until the window shifts at a fixed slot cycle, because
  // the previous slot still reads the window when they arrive. window[p] holds x(2n + 1 - p).
  logic [19:0] staged_newest;
  logic [19:0] staged_older;
  logic [19:0] window [WINDOW];
  logic        staged_clk;
  logic        window_clk;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_newest <= x;
    staged_older  <= staged_newest;
  end

  // The window is reset because the first 12 slots after a reset read samples never written.
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      for (int position = 0; position < WINDOW; position++)
        window[position] <= 20'd0;
    end else begin
      window[0] <= staged_newest;
      window[1] <= staged_older;
      for (int position = 2; position < WINDOW; position++)
        window[position] <= window[position - 2];
    end
  end

  // TRAINING WINDOW
  // The stream of iteration k passes through a delay chain. The update needs x_(k-1), which is the
  // same stream shifted by one or three samples, so only its last three samples are kept aside.
  logic [19:0] chain [CHAIN];
  logic [19:0] tail [3];                 // x_(k-1)[21], [22], [23]
  logic        tail_clk;

  always_ff @(posedge clk) begin
    chain[0] <= train_x;
    for (int stage = 1; stage < CHAIN; stage++)
      chain[stage] <= chain[stage - 1];
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_capture),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail[0] <= chain[11];
    tail[1] <= chain[10];
    tail[2] <= chain[9];
  end

  // OPERANDS OF UNIT 0 (TAPS 0 TO 11)
  logic [19:0] update_sample [2];
  logic [19:0] filter_sample [2];
  logic [20:0] first_sample [2];
  logic [19:0] second_sample [2];

  always_comb begin
    case ({first_group, long_shift})
      2'b00:   update_sample[0] = chain[13];
      2'b01:   update_sample[0] = chain[11];
      2'b10:   update_sample[0] = chain[19];
      default: update_sample[0] = chain[17];
    endcase
    filter_sample[0] = second_group ? chain[22] : chain[16];
  end

  // OPERANDS OF UNIT 1 (TAPS 12 TO 23)
  // Taps 21 to 23 of the previous window lie beyond the current stream and come from the tail.
  always_comb begin
    if (!first_group)
      update_sample[1] = long_shift ? train_x : chain[1];
    else if (long_shift)
      update_sample[1] = (first_index < 3'd3) ? chain[5] : tail[2'(first_index - 3'd3)];
    else
      update_sample[1] = (first_index < 3'd5) ? chain[7] : tail[2];
    filter_sample[1] = second_group ? chain[10] : chain[4];
  end

  // The update multiplies by conj(x), so its sample enters with Q negated.
  function automatic logic [20:0] widen(input logic [19:0] sample, input logic conjugate);
    logic signed [10:0] q;
    q = 11'(signed'(sample[9:0]));
    return {sample[19:10], conjugate ? -q : q};
  endfunction

  always_ff @(posedge clk) begin
    first_sample[0]  <= first_from_window ? widen(window[5'(first_position) + 5'd1], 1'b0)
                                          : widen(update_sample[0], 1'b1);
    second_sample[0] <= second_from_window ? window[5'(second_position)] : filter_sample[0];
    first_sample[1]  <= first_from_window ? widen(window[5'(first_position) + 5'd13], 1'b0)
                                          : widen(update_sample[1], 1'b1);
    second_sample[1] <= second_from_window ? window[5'(second_position) + 5'd12] : filter_sample[1];
  end

  // MAC UNITS AND TAP STORES
  logic signed [29:0] unit_y0_i [2];
  logic signed [29:0] unit_y0_q [2];
  logic signed [29:0] unit_y1_i [2];
  logic signed [29:0] unit_y1_q [2];
  logic [31:0]        training_data [2];
  logic [31:0]        updated_tap [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    eq_mac u_mac (
      .clk                 (clk),
      .active_tap          (active_data[unit]),
      .training_tap        (training_data[unit]),
      .first_sample        (first_sample[unit]),
      .second_sample       (second_sample[unit]),
      .error_i             (error_i),
      .error_q             (error_q),
      .use_error           (use_error),
      .use_update          (use_update),
      .first_accumulate    (first_accumulate),
      .first_clear         (first_clear),
      .second_accumulate   (second_accumulate),
      .second_clear        (second_clear),
      .update              (update),
      .update_zero         (update_zero),
      .mu_shift            (mu_shift),
      .training_accumulate (training_accumulate),
      .training_clear      (training_clear),
      .y0_i                (unit_y0_i[unit]),
      .y0_q                (unit_y0_q[unit]),
      .y1_i                (unit_y1_i[unit]),
      .y1_q                (unit_y1_q[unit]),
      .training_i          (training_i[unit]),
      .training_q          (training_q[unit]),
      .updated_tap         (updated_tap[unit]),
      .scan_en             (scan_en)
    );

    tap_store #(
      .HOLDS_CENTER (unit == 1)
    ) u_store (
      .clk                (clk),
      .rst_dp_n           (rst_dp_n),
      .active_read        (active_read),
      .active_tap         (active_tap),
      .active_bank        (active_bank),
      .snapshot_read      (snapshot_read[unit]),
      .snapshot_address   (snapshot_address),
      .training_read      (training_read),
      .training_write     (training_write),
      .training_tap       (training_tap),
      .training_bank      (training_bank),
      .training_data      (updated_tap[unit]),
      .init_write         (init_write),
      .init_address       (init_address),
      .active_data        (active_data[unit]),
      .training_read_data (training_data[unit]),
      .bist_en            (bist_en),
      .bist_cmd           (bist_cmd),
      .bist_pass          (bist_pass[unit]),
      .scan_en            (scan_en)
    );
  end

  // ANTENNA OUTPUT
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_sum),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    y0_i <= antenna_round(unit_y0_i[0], unit_y0_i[1]);
    y0_q <= antenna_round(unit_y0_q[0], unit_y0_q[1]);
    y1_i <= antenna_round(unit_y1_i[0], unit_y1_i[1]);
    y1_q <= antenna_round(unit_y1_q[0], unit_y1_q[1]);
  end

endmodule
