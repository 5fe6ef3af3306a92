// Pilot correlator, frame position counter and lock state.
module pilot_search (
  input  logic       clk,
  input  logic       rst_dp_n,
  input  logic       slot_begin,
  input  logic       slot_busy,
  input  logic [4:0] slot_cycle,
  input  logic       x_valid,
  input  logic [3:0] x_sign,               // {A I, A Q, B I, B Q} sign bits of the new sample
  input  logic [8:0] sync_threshold,
  output logic [9:0] in_pos,
  output logic       frame_set,
  output logic       lock,
  output logic       lock_gained,
  output logic       lock_lost,
  input  logic       scan_en
);

  // Sign pattern of pilot samples 4 to 67 at phase 0, bit i for window sample i.
  localparam logic [63:0] TEMPLATE_I = 64'hFCE0_007F_FC3F_1C63;
  localparam logic [63:0] TEMPLATE_Q = 64'h61F0_7E1F_0F01_C706;

  // Pilot samples 68 to 131, the second half of the lock check
  localparam logic [63:0] CHECK_I = 64'h0000_787F_FC43_FE19;
  localparam logic [63:0] CHECK_Q = 64'hFC00_E001_F1FF_0780;

  localparam logic [4:0] FIRST_ROTATION = 5'd4;
  localparam logic [4:0] LAST_ROTATION  = 5'd19;
  localparam logic [4:0] METRIC_CYCLE   = 5'd20;
  localparam logic [4:0] DECIDE_CYCLE   = 5'd21;
  localparam logic [9:0] PEAK_POSITION    = 10'd33;
  localparam logic [9:0] CHECK_POSITION   = 10'd65;
  localparam logic [9:0] REALIGN_POSITION = 10'd35;
  localparam logic [4:0] FILL_SLOTS = 5'd31;

  // SIGN WINDOW
  // Entry 63 is the newest sample. During the correlation the window turns by four entries a cycle
  // and is back in place after 16 cycles, before the next slot's samples arrive.
  logic [3:0] window [64];
  logic       rotate;
  logic       rotate_first;
  logic [3:0] rotation;

  assign rotate       = slot_busy & (slot_cycle >= FIRST_ROTATION) & (slot_cycle <= LAST_ROTATION);
  assign rotate_first = slot_busy & (slot_cycle == FIRST_ROTATION);
  assign rotation     = 4'(slot_cycle - FIRST_ROTATION);

  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (x_valid | rotate),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (x_valid) begin
      for (int entry = 0; entry < 63; entry++)
        window[entry] <= window[entry + 1];
      window[63] <= x_sign;
    end else begin
      for (int entry = 0; entry < 64; entry++)
        window[entry] <= window[(entry + 4) % 64];
    end
  end

  // CORRELATION
  // Per antenna, real_count counts sign agreements of I with template I and of Q with template Q,
  // so Re C = 2 real_count - 128. imaginary_count counts Q against template I less I against
  // template Q, so Im C = 2 imaginary_count.
  logic              check_slot;
  logic [3:0]        template_i;
  logic [3:0]        template_q;
  logic [3:0]        step_real [2];
  logic signed [3:0] step_imaginary [2];
  logic [7:0]        real_count [2];
  logic signed [7:0] imaginary_count [2];

  // While locked, the slot at position 65 correlates with the second template.
  assign check_slot = lock & (in_pos == CHECK_POSITION);
  assign template_i = check_slot ? CHECK_I[{rotation, 2'b00} +: 4] : TEMPLATE_I[{rotation, 2'b00} +: 4];
  assign template_q = check_slot ? CHECK_Q[{rotation, 2'b00} +: 4] : TEMPLATE_Q[{rotation, 2'b00} +: 4];

  always_comb begin
    logic sign_i;
    logic sign_q;
    for (int antenna = 0; antenna < 2; antenna++) begin
      step_real[antenna]      = 4'd0;
      step_imaginary[antenna] = 4'sd0;
      for (int lane = 0; lane < 4; lane++) begin
        sign_i = window[lane][3 - 2 * antenna];
        sign_q = window[lane][2 - 2 * antenna];
        step_real[antenna] = step_real[antenna]
                             + {3'b000, sign_i ~^ template_i[lane]}
                             + {3'b000, sign_q ~^ template_q[lane]};
        step_imaginary[antenna] = step_imaginary[antenna]
                                  + $signed({3'b000, sign_q ~^ template_i[lane]})
                                  - $signed({3'b000, sign_i ~^ template_q[lane]});
      end
    end
  end

  logic correlation_clk;

  clock_gate u_correlation_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gated_clk   (correlation_clk)
  );

  always_ff @(posedge correlation_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      real_count[antenna]      <= (rotate_first ? 8'd0 : real_count[antenna]) + 8'(step_real[antenna]);
      imaginary_count[antenna] <= (rotate_first ? 8'sd0 : imaginary_count[antenna])
                                  + 8'(step_imaginary[antenna]);
    end
  end

  // METRIC
  // Half of |Re C| + |Im C| summed over both antennas, 0 to 128.
  logic [6:0] real_half [2];
  logic [6:0] imaginary_half [2];
  logic [7:0] metric_sum;
  logic [7:0] metric_half;

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      real_half[antenna] = (real_count[antenna] >= 8'd64) ? 7'(real_count[antenna] - 8'd64)
                                                          : 7'(8'd64 - real_count[antenna]);
      imaginary_half[antenna] = imaginary_count[antenna][7] ? 7'(-imaginary_count[antenna])
                                                            : 7'(imaginary_count[antenna]);
    end
    metric_sum = 8'(real_half[0]) + 8'(imaginary_half[0]) + 8'(real_half[1]) + 8'(imaginary_half[1]);
  end

  logic metric_clk;

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (slot_busy && slot_cycle == METRIC_CYCLE),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk)
    metric_half <= metric_sum;

  // DETECTION AND LOCK
  logic       decide;
  logic       filled;
  logic       above;
  logic       peak;
  logic       better;
  logic       at_peak;
  logic       hit;
  logic       realign;
  logic       missed;
  logic       first_hit;
  logic       previous_above;
  logic [7:0] previous_half;
  logic [7:0] best_half;
  logic [4:0] fill_count;
  logic       lock_found;
  logic       peak_found;
  logic       detection_clk;

  assign decide  = slot_busy & (slot_cycle == DECIDE_CYCLE);
  assign filled  = fill_count == FILL_SLOTS;
  assign above   = filled & ({metric_half, 1'b0} >= sync_threshold);
  assign peak    = previous_above & (previous_half >= metric_half);
  assign better  = ~frame_set | (previous_half > best_half);
  assign at_peak = in_pos == PEAK_POSITION;
  assign hit     = above & first_hit;

  assign lock_found = frame_set & ~lock & at_peak & above;
  assign peak_found = ~lock & peak & better & ~lock_found;

  // Lock and frame_set feed the pilot capture's gate, so they stay on the ungated clock.
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      in_pos      <= '1;
      realign     <= 1'b0;
      frame_set   <= 1'b0;
      lock        <= 1'b0;
      lock_gained <= 1'b0;
      lock_lost   <= 1'b0;
    end else begin
      lock_gained <= 1'b0;
      lock_lost   <= 1'b0;

      if (slot_begin) begin
        in_pos  <= realign ? REALIGN_POSITION : in_pos + 10'd1;
        realign <= 1'b0;
      end

      if (decide) begin
        if (lock_found) begin
          lock        <= 1'b1;
          lock_gained <= 1'b1;
        end else if (peak_found) begin
          frame_set <= 1'b1;
          realign   <= 1'b1;
        end else if (frame_set && !lock && at_peak) begin
          frame_set <= 1'b0;
        end else if (check_slot && !hit && missed) begin
          lock      <= 1'b0;
          frame_set <= 1'b0;
          lock_lost <= 1'b1;
        end
      end
    end
  end

  clock_gate u_detection_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (detection_clk)
  );

  always_ff @(posedge detection_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      missed         <= 1'b0;
      first_hit      <= 1'b0;
      previous_above <= 1'b0;
      previous_half  <= 8'd0;
      best_half      <= 8'd0;
      fill_count     <= 5'd0;
    end else begin
      previous_above <= above & ~check_slot;
      previous_half  <= metric_half;
      if (!filled)
        fill_count <= fill_count + 5'd1;
      if (peak_found)
        best_half <= previous_half;
      if (at_peak)
        first_hit <= above;
      if (check_slot)
        missed <= ~hit & ~missed;
    end
  end

  // CHECKS
  // Checks wait for a first reset, since a random start state need not be a legal one.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen) !(x_valid && rotate))
    else $error("a sample arrived during the correlation");

endmodule
