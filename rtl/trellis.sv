// Trellis detector: 64-state per-survivor Viterbi search with segment traceback.
module trellis (
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic        y_valid,
  input  logic [7:0]  y0_i,
  input  logic [7:0]  y0_q,
  input  logic [7:0]  y1_i,
  input  logic [7:0]  y1_q,
  input  logic [9:0]  y_pos,
  input  logic        decode_en,
  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic [4:0]  pilot_phase,
  output logic        pilot_phase_valid,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [2:0]  bist_pass,
  input  logic        scan_en
);

  localparam int EMIT_DELAY = 18;                 // symbols from a segment end to its output

  // SYMBOL SCHEDULE
  // Cycles after y_valid: 1 to 8 fill the projection tables, 9 to 24 read one butterfly's
  // predecessors each, and the add-compare-select and the write follow one and two cycles later.
  logic [4:0]  front;
  logic        fill;
  logic        read_active;
  logic [3:0]  read_step;
  logic        acs_active;
  logic [3:0]  acs_step;
  logic        write_active;
  logic [3:0]  write_step;
  logic        read_set;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      front <= 5'd0;
    else if (y_valid)
      front <= 5'd1;
    else if (front == 5'd24)
      front <= 5'd0;
    else if (front != 5'd0)
      front <= front + 5'd1;

  assign fill        = front >= 5'd1 && front <= 5'd8;
  assign read_active = front >= 5'd9 && front <= 5'd24;
  assign read_step   = 4'(front - 5'd9);

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n) begin
      acs_active   <= 1'b0;
      acs_step     <= 4'd0;
      write_active <= 1'b0;
      write_step   <= 4'd0;
      read_set     <= 1'b0;
    end else begin
      acs_active   <= read_active;
      acs_step     <= read_step;
      write_active <= acs_active;
      write_step   <= acs_step;
      if (write_active && write_step == 4'd15)
        read_set <= !read_set;
    end

  // SET LOADS
  // Each rotating set is read in 16 cycles of a symbol and written in 16 of the next. The load
  // of each set is registered a cycle ahead, so its clock gate takes the enable from a flop.
  logic [1:0] set_load;
  logic       reading_next;
  logic       read_set_next;

  assign reading_next  = !y_valid && front >= 5'd8 && front <= 5'd23;
  assign read_set_next = read_set ^ (write_active && write_step == 4'd15);

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      set_load <= 2'b00;
    else
      for (int set = 0; set < 2; set++)
        set_load[set] <= (reading_next && read_set_next == 1'(set)) || (acs_active && read_set_next != 1'(set));

  // SYMBOL CONTEXT
  logic [9:0] position;
  logic       have_position;
  logic       contiguous;
  logic       segment_contiguous;
  logic       segment_decode;
  logic [4:0] tilt;
  logic       context_clk;

  assign contiguous = have_position && y_pos == position + 10'd1;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_dp_n)
    if (!rst_dp_n) begin
      position           <= 10'd0;
      have_position      <= 1'b0;
      segment_contiguous <= 1'b0;
      segment_decode     <= 1'b0;
    end else begin
      position      <= y_pos;
      have_position <= 1'b1;
      if (y_pos[5:0] == 6'd0) begin
        segment_contiguous <= contiguous;
        segment_decode     <= decode_en;
      end else begin
        segment_contiguous <= segment_contiguous && contiguous;
        segment_decode     <= segment_decode && decode_en;
      end
    end

  // Tilt D(y_pos) in pi/16, from D(0) = 0 and the steps of 12 and 15 that alternate with h.
  assign tilt = {y_pos[3:1], 2'b00} + y_pos[5:1] + (y_pos[0] ? 5'd17 : 5'd0);

  // The write stage runs into the next symbol's fill, so it keeps its own copy. back_complete
  // feeds the traceback start, an enable of the traceback's gate, so it stays ungated.
  logic       back_parity;
  logic [5:0] back_offset;
  logic       back_trigger;
  logic       back_complete;
  logic       back_decode;
  logic [3:0] back_index;
  logic       superseded;
  logic       back_clk;

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (front == 5'd8),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_parity  <= position[0];
    back_offset  <= position[5:0];
    back_trigger <= position[5:0] == 6'd63;
    back_decode  <= segment_decode;
    back_index   <= position[9:6];
  end

  always_ff @(posedge clk)
    if (front == 5'd8)
      back_complete <= segment_contiguous;

  // SEGMENTS
  // A segment ends with the symbol at y_pos mod 64 = 63. Its traceback decodes the segment
  // before it once both are complete, each written from consecutive y_pos.
  logic       segment_end;
  logic       previous_complete;
  logic       previous_decode;
  logic [3:0] previous_index;
  logic [1:0] write_bank;
  logic       start;
  logic [1:0] decode_bank;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n) begin
      segment_end       <= 1'b0;
      superseded        <= 1'b0;
      previous_complete <= 1'b0;
      previous_decode   <= 1'b0;
      previous_index    <= 4'd0;
      write_bank        <= 2'd0;
    end else begin
      segment_end <= write_active && write_step == 4'd15 && back_trigger;
      if (y_valid && y_pos[5:0] == 6'd63)
        superseded <= 1'b1;
      else if (front == 5'd8)
        superseded <= 1'b0;
      if (segment_end) begin
        previous_complete <= back_complete;
        previous_decode   <= back_decode;
        previous_index    <= back_index;
        write_bank        <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
      end
    end

  // A segment end that arrives before the last one started its traceback replaces it.
  assign start = segment_end && !superseded && back_complete && previous_complete
                 && (previous_index == 4'd0 || (previous_index >= 4'd2 && previous_decode));
  assign decode_bank = (write_bank == 2'd0) ? 2'd2 : write_bank - 2'd1;

  // OUTPUT SYMBOL
  // Results leave with the 18th y_valid after their segment end, so the output does not depend
  // on the spacing of y_valid. A later segment end cancels a result still waiting.
  logic       emit_pending;
  logic [4:0] emit_count;
  logic       emit;
  logic       cancel;

  assign emit   = y_valid && emit_pending && emit_count == 5'd1;
  assign cancel = y_valid && y_pos[5:0] == 6'd63 && emit_pending && !emit;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n) begin
      emit_pending <= 1'b0;
      emit_count   <= 5'd0;
    end else if (y_valid) begin
      if (y_pos[5:0] == 6'd63) begin
        emit_pending <= 1'b1;
        emit_count   <= 5'(EMIT_DELAY);
      end else if (emit)
        emit_pending <= 1'b0;
      else if (emit_pending)
        emit_count <= emit_count - 5'd1;
    end

  // DATA PATH
  logic [3:0][1:0]       tail;
  logic [3:0][6:0]       first_term;
  logic [3:0][3:0][6:0]  second_term;
  logic [3:0][10:0]      partial;
  logic [3:0][10:0]      new_metric;
  logic [3:0][1:0]       decision;
  logic [5:0]            best_state;
  logic                  read_request;
  logic [1:0]            read_bank;
  logic [7:0]            read_address;
  logic [31:0]           read_word;

  branch_metric u_branch_metric (
    .clk         (clk),
    .y_valid     (y_valid),
    .y0_i        (y0_i),
    .y0_q        (y0_q),
    .y1_i        (y1_i),
    .y1_q        (y1_q),
    .tilt        (tilt),
    .fill        (fill),
    .rotate      (read_active),
    .parity      (position[0]),
    .tail        (tail),
    .first_term  (first_term),
    .second_term (second_term),
    .scan_en     (scan_en)
  );

  path_metrics u_path_metrics (
    .clk          (clk),
    .rst_dp_n     (rst_dp_n),
    .read_set     (read_set),
    .read_active  (read_active),
    .set_load     (set_load),
    .first_term   (first_term),
    .partial      (partial),
    .write_active (write_active),
    .write_step   (write_step),
    .write_parity (back_parity),
    .new_metric   (new_metric),
    .best_state   (best_state),
    .scan_en      (scan_en)
  );

  survivor_tail u_survivor_tail (
    .clk          (clk),
    .rst_dp_n     (rst_dp_n),
    .read_set     (read_set),
    .read_active  (read_active),
    .set_load     (set_load),
    .tail         (tail),
    .write_parity (back_parity),
    .decision     (decision),
    .scan_en      (scan_en)
  );

  for (genvar a = 0; a < 4; a++) begin : g_acs
    logic [3:0][6:0] branch;

    always_comb
      for (int b = 0; b < 4; b++)
        branch[b] = second_term[b][a];

    acs_unit u_acs_unit (
      .clk      (clk),
      .partial  (partial),
      .branch   (branch),
      .metric   (new_metric[a]),
      .decision (decision[a])
    );
  end

  survivor_memory u_survivor_memory (
    .clk          (clk),
    .rst_dp_n     (rst_dp_n),
    .write_active (write_active),
    .write_step   (write_step),
    .write_offset (back_offset),
    .write_bank   (write_bank),
    .decision     (decision),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_word    (read_word),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .bist_pass    (bist_pass),
    .scan_en      (scan_en)
  );

  traceback u_traceback (
    .clk               (clk),
    .rst_dp_n          (rst_dp_n),
    .start             (start),
    .start_pilot       (previous_index == 4'd0),
    .start_state       (best_state),
    .traceback_bank    (write_bank),
    .decode_bank       (decode_bank),
    .cancel            (cancel),
    .emit              (emit),
    .decode_en         (decode_en),
    .read_request      (read_request),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_word         (read_word),
    .byte_valid        (byte_valid),
    .byte_data         (byte_data),
    .pilot_phase       (pilot_phase),
    .pilot_phase_valid (pilot_phase_valid),
    .scan_en           (scan_en)
  );

  // ASSERTIONS
  // Checks wait for a first reset, since a random start state need not be a legal one.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  always_ff @(posedge clk)
    if (rst_dp_n && reset_seen) begin
      assert (!y_valid || front == 5'd0 || front == 5'd24)
        else $error("y_valid less than 24 cycles after the previous one");
      for (int set = 0; set < 2; set++)
        assert (set_load[set] == ((read_active && read_set == 1'(set)) || (write_active && read_set != 1'(set))))
          else $error("registered load of a rotating set disagrees with the symbol schedule");
    end

endmodule
