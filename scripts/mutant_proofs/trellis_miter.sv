// Original and mutated trellis side by side, with the submodules cut at their pins.
`define CUT(pin, value) \
  assign gold.pin   = value; \
  assign mutant.pin = value;

module trellis_miter (
  input  logic                 clk,
  input  logic                 rst_dp_n,
  input  logic                 y_valid,
  input  logic [7:0]           y0_i,
  input  logic [7:0]           y0_q,
  input  logic [7:0]           y1_i,
  input  logic [7:0]           y1_q,
  input  logic [9:0]           y_pos,
  input  logic                 decode_en,
  input  logic                 bist_en,
  input  logic [13:0]          bist_cmd,
  input  logic [3:0][6:0]      cut_first_term,
  input  logic [3:0][3:0][6:0] cut_second_term,
  input  logic [3:0][1:0]      cut_tail,
  input  logic [3:0][10:0]     cut_metric,             // by add-compare-select unit
  input  logic [3:0][1:0]      cut_decision,
  input  logic                 cut_read_request,
  input  logic [1:0]           cut_read_bank,
  input  logic [7:0]           cut_read_address,
  input  logic                 cut_byte_valid,
  input  logic [7:0]           cut_byte_data,
  input  logic [4:0]           cut_pilot_phase,
  input  logic                 cut_pilot_phase_valid,
  input  logic [2:0][31:0]     cut_dout,               // by survivor bank
  input  logic [2:0]           cut_bist_pass
);

  // DESIGNS
  // Scan shift replaces every register through chains that the RTL does not contain, so both
  // copies run with scan_en low.
  logic [1:0][4:0] pilot_phase;
  logic [1:0]      pilot_phase_valid;
  logic [1:0]      byte_valid;
  logic [1:0][7:0] byte_data;
  logic [1:0][2:0] bist_pass;

  trellis gold (
    .clk               (clk),
    .rst_dp_n          (rst_dp_n),
    .y_valid           (y_valid),
    .y0_i              (y0_i),
    .y0_q              (y0_q),
    .y1_i              (y1_i),
    .y1_q              (y1_q),
    .y_pos             (y_pos),
    .decode_en         (decode_en),
    .bist_en           (bist_en),
    .bist_cmd          (bist_cmd),
    .pilot_phase       (pilot_phase[0]),
    .pilot_phase_valid (pilot_phase_valid[0]),
    .byte_valid        (byte_valid[0]),
    .byte_data         (byte_data[0]),
    .bist_pass         (bist_pass[0]),
    .scan_en           (1'b0)
  );

  trellis_mutant mutant (
    .clk               (clk),
    .rst_dp_n          (rst_dp_n),
    .y_valid           (y_valid),
    .y0_i              (y0_i),
    .y0_q              (y0_q),
    .y1_i              (y1_i),
    .y1_q              (y1_q),
    .y_pos             (y_pos),
    .decode_en         (decode_en),
    .bist_en           (bist_en),
    .bist_cmd          (bist_cmd),
    .pilot_phase       (pilot_phase[1]),
    .pilot_phase_valid (pilot_phase_valid[1]),
    .byte_valid        (byte_valid[1]),
    .byte_data         (byte_data[1]),
    .bist_pass         (bist_pass[1]),
    .scan_en           (1'b0)
  );

  // CUT OUTPUTS
  // Both designs see the same free values at the outputs of every cut instance.
  `CUT(u_branch_metric.first_term, cut_first_term)
  `CUT(u_branch_metric.second_term, cut_second_term)
  `CUT(u_survivor_tail.tail, cut_tail)
  `CUT(g_acs[0].u_acs_unit.metric, cut_metric[0])
  `CUT(g_acs[1].u_acs_unit.metric, cut_metric[1])
  `CUT(g_acs[2].u_acs_unit.metric, cut_metric[2])
  `CUT(g_acs[3].u_acs_unit.metric, cut_metric[3])
  `CUT(g_acs[0].u_acs_unit.decision, cut_decision[0])
  `CUT(g_acs[1].u_acs_unit.decision, cut_decision[1])
  `CUT(g_acs[2].u_acs_unit.decision, cut_decision[2])
  `CUT(g_acs[3].u_acs_unit.decision, cut_decision[3])
  `CUT(u_traceback.read_request, cut_read_request)
  `CUT(u_traceback.read_bank, cut_read_bank)
  `CUT(u_traceback.read_address, cut_read_address)
  `CUT(u_traceback.byte_valid, cut_byte_valid)
  `CUT(u_traceback.byte_data, cut_byte_data)
  `CUT(u_traceback.pilot_phase, cut_pilot_phase)
  `CUT(u_traceback.pilot_phase_valid, cut_pilot_phase_valid)
  `CUT(u_survivor_memory.g_bank[0].u_bank.dout, cut_dout[0])
  `CUT(u_survivor_memory.g_bank[1].u_bank.dout, cut_dout[1])
  `CUT(u_survivor_memory.g_bank[2].u_bank.dout, cut_dout[2])
  `CUT(u_survivor_memory.g_bank[0].u_bank.bist_pass, cut_bist_pass[0])
  `CUT(u_survivor_memory.g_bank[1].u_bank.bist_pass, cut_bist_pass[1])
  `CUT(u_survivor_memory.g_bank[2].u_bank.bist_pass, cut_bist_pass[2])

  // START FROM RESET
  // Registers without a reset power up alike in both designs, as they hold the same flops.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (!rst_dp_n);
      assume (mutant.back_parity == gold.back_parity);
      assume (mutant.back_offset == gold.back_offset);
      assume (mutant.back_trigger == gold.back_trigger);
      assume (mutant.back_complete == gold.back_complete);
      assume (mutant.back_decode == gold.back_decode);
      assume (mutant.back_index == gold.back_index);
      assume (mutant.u_path_metrics.partial == gold.u_path_metrics.partial);
      assume (mutant.u_path_metrics.best_metric == gold.u_path_metrics.best_metric);
      assume (mutant.u_path_metrics.best_state == gold.u_path_metrics.best_state);
      assume (mutant.u_survivor_memory.word == gold.u_survivor_memory.word);
      assume (mutant.u_survivor_memory.address == gold.u_survivor_memory.address);
      assume (mutant.u_survivor_memory.data_bank == gold.u_survivor_memory.data_bank);
    end

  // OUTPUTS AND CUT INPUTS
  always_comb begin
    assert (pilot_phase[1] == pilot_phase[0]);
    assert (pilot_phase_valid[1] == pilot_phase_valid[0]);
    assert (byte_valid[1] == byte_valid[0]);
    assert (byte_data[1] == byte_data[0]);
    assert (bist_pass[1] == bist_pass[0]);

    assert (mutant.u_branch_metric.y_valid == gold.u_branch_metric.y_valid);
    assert (mutant.u_branch_metric.y0_i == gold.u_branch_metric.y0_i);
    assert (mutant.u_branch_metric.y0_q == gold.u_branch_metric.y0_q);
    assert (mutant.u_branch_metric.y1_i == gold.u_branch_metric.y1_i);
    assert (mutant.u_branch_metric.y1_q == gold.u_branch_metric.y1_q);
    assert (mutant.u_branch_metric.tilt == gold.u_branch_metric.tilt);
    assert (mutant.u_branch_metric.fill == gold.u_branch_metric.fill);
    assert (mutant.u_branch_metric.rotate == gold.u_branch_metric.rotate);
    assert (mutant.u_branch_metric.parity == gold.u_branch_metric.parity);
    assert (mutant.u_branch_metric.tail == gold.u_branch_metric.tail);

    assert (mutant.u_survivor_tail.rst_dp_n == gold.u_survivor_tail.rst_dp_n);
    assert (mutant.u_survivor_tail.read_set == gold.u_survivor_tail.read_set);
    assert (mutant.u_survivor_tail.read_active == gold.u_survivor_tail.read_active);
    assert (mutant.u_survivor_tail.set_load == gold.u_survivor_tail.set_load);
    assert (mutant.u_survivor_tail.write_parity == gold.u_survivor_tail.write_parity);
    assert (mutant.u_survivor_tail.decision == gold.u_survivor_tail.decision);

    assert (mutant.g_acs[0].u_acs_unit.partial == gold.g_acs[0].u_acs_unit.partial);
    assert (mutant.g_acs[1].u_acs_unit.partial == gold.g_acs[1].u_acs_unit.partial);
    assert (mutant.g_acs[2].u_acs_unit.partial == gold.g_acs[2].u_acs_unit.partial);
    assert (mutant.g_acs[3].u_acs_unit.partial == gold.g_acs[3].u_acs_unit.partial);
    assert (mutant.g_acs[0].u_acs_unit.branch == gold.g_acs[0].u_acs_unit.branch);
    assert (mutant.g_acs[1].u_acs_unit.branch == gold.g_acs[1].u_acs_unit.branch);
    assert (mutant.g_acs[2].u_acs_unit.branch == gold.g_acs[2].u_acs_unit.branch);
    assert (mutant.g_acs[3].u_acs_unit.branch == gold.g_acs[3].u_acs_unit.branch);

    assert (mutant.u_traceback.rst_dp_n == gold.u_traceback.rst_dp_n);
    assert (mutant.u_traceback.start == gold.u_traceback.start);
    assert (mutant.u_traceback.start_pilot == gold.u_traceback.start_pilot);
    assert (mutant.u_traceback.start_state == gold.u_traceback.start_state);
    assert (mutant.u_traceback.traceback_bank == gold.u_traceback.traceback_bank);
    assert (mutant.u_traceback.decode_bank == gold.u_traceback.decode_bank);
    assert (mutant.u_traceback.cancel == gold.u_traceback.cancel);
    assert (mutant.u_traceback.emit == gold.u_traceback.emit);
    assert (mutant.u_traceback.decode_en == gold.u_traceback.decode_en);
    assert (mutant.u_traceback.read_word == gold.u_traceback.read_word);

    assert (mutant.u_survivor_memory.g_bank[0].u_bank.men == gold.u_survivor_memory.g_bank[0].u_bank.men);
    assert (mutant.u_survivor_memory.g_bank[1].u_bank.men == gold.u_survivor_memory.g_bank[1].u_bank.men);
    assert (mutant.u_survivor_memory.g_bank[2].u_bank.men == gold.u_survivor_memory.g_bank[2].u_bank.men);
    assert (mutant.u_survivor_memory.g_bank[0].u_bank.wen == gold.u_survivor_memory.g_bank[0].u_bank.wen);
    assert (mutant.u_survivor_memory.g_bank[1].u_bank.wen == gold.u_survivor_memory.g_bank[1].u_bank.wen);
    assert (mutant.u_survivor_memory.g_bank[2].u_bank.wen == gold.u_survivor_memory.g_bank[2].u_bank.wen);
    assert (mutant.u_survivor_memory.g_bank[0].u_bank.ren == gold.u_survivor_memory.g_bank[0].u_bank.ren);
    assert (mutant.u_survivor_memory.g_bank[1].u_bank.ren == gold.u_survivor_memory.g_bank[1].u_bank.ren);
    assert (mutant.u_survivor_memory.g_bank[2].u_bank.ren == gold.u_survivor_memory.g_bank[2].u_bank.ren);
    assert (mutant.u_survivor_memory.g_bank[0].u_bank.addr == gold.u_survivor_memory.g_bank[0].u_bank.addr);
    assert (mutant.u_survivor_memory.g_bank[1].u_bank.addr == gold.u_survivor_memory.g_bank[1].u_bank.addr);
    assert (mutant.u_survivor_memory.g_bank[2].u_bank.addr == gold.u_survivor_memory.g_bank[2].u_bank.addr);
    assert (mutant.u_survivor_memory.g_bank[0].u_bank.din == gold.u_survivor_memory.g_bank[0].u_bank.din);
    assert (mutant.u_survivor_memory.g_bank[1].u_bank.din == gold.u_survivor_memory.g_bank[1].u_bank.din);
    assert (mutant.u_survivor_memory.g_bank[2].u_bank.din == gold.u_survivor_memory.g_bank[2].u_bank.din);
    assert (mutant.u_survivor_memory.g_bank[0].u_bank.bist_en == gold.u_survivor_memory.g_bank[0].u_bank.bist_en);
    assert (mutant.u_survivor_memory.g_bank[1].u_bank.bist_en == gold.u_survivor_memory.g_bank[1].u_bank.bist_en);
    assert (mutant.u_survivor_memory.g_bank[2].u_bank.bist_en == gold.u_survivor_memory.g_bank[2].u_bank.bist_en);
    assert (mutant.u_survivor_memory.g_bank[0].u_bank.bist_cmd == gold.u_survivor_memory.g_bank[0].u_bank.bist_cmd);
    assert (mutant.u_survivor_memory.g_bank[1].u_bank.bist_cmd == gold.u_survivor_memory.g_bank[1].u_bank.bist_cmd);
    assert (mutant.u_survivor_memory.g_bank[2].u_bank.bist_cmd == gold.u_survivor_memory.g_bank[2].u_bank.bist_cmd);
  end

  // SYMBOL COUNTER
  // The original counter stays within 0 to 24. A mutant counter that runs on past 24 may sit
  // in 25 to 31 only where the original has already returned to 0, and the ACS and write step
  // numbers may then differ only while their stage is idle.
  always_comb begin
    assert (gold.front <= 5'd24);
    assert (mutant.front == gold.front || (gold.front == 5'd0 && mutant.front >= 5'd25));
    assert (!gold.acs_active || mutant.acs_step == gold.acs_step);
    assert (!gold.write_active || mutant.write_step == gold.write_step);
  end

  // OTHER STATE
  always_comb begin
    assert (mutant.acs_active == gold.acs_active);
    assert (mutant.write_active == gold.write_active);
    assert (mutant.read_set == gold.read_set);
    assert (mutant.set_load == gold.set_load);
    assert (mutant.position == gold.position);
    assert (mutant.have_position == gold.have_position);
    assert (mutant.segment_contiguous == gold.segment_contiguous);
    assert (mutant.segment_decode == gold.segment_decode);
    assert (mutant.back_parity == gold.back_parity);
    assert (mutant.back_offset == gold.back_offset);
    assert (mutant.back_trigger == gold.back_trigger);
    assert (mutant.back_complete == gold.back_complete);
    assert (mutant.back_decode == gold.back_decode);
    assert (mutant.back_index == gold.back_index);
    assert (mutant.segment_end == gold.segment_end);
    assert (mutant.superseded == gold.superseded);
    assert (mutant.previous_complete == gold.previous_complete);
    assert (mutant.previous_decode == gold.previous_decode);
    assert (mutant.previous_index == gold.previous_index);
    assert (mutant.write_bank == gold.write_bank);
    assert (mutant.emit_pending == gold.emit_pending);
    assert (mutant.emit_count == gold.emit_count);

    assert (mutant.u_path_metrics.g_set[0].u_set.ring == gold.u_path_metrics.g_set[0].u_set.ring);
    assert (mutant.u_path_metrics.g_set[1].u_set.ring == gold.u_path_metrics.g_set[1].u_set.ring);
    assert (mutant.u_path_metrics.partial == gold.u_path_metrics.partial);
    assert (mutant.u_path_metrics.best_metric == gold.u_path_metrics.best_metric);
    assert (mutant.u_path_metrics.best_state == gold.u_path_metrics.best_state);

    assert (mutant.u_survivor_memory.word == gold.u_survivor_memory.word);
    assert (mutant.u_survivor_memory.enable == gold.u_survivor_memory.enable);
    assert (mutant.u_survivor_memory.write_enable == gold.u_survivor_memory.write_enable);
    assert (mutant.u_survivor_memory.read_enable == gold.u_survivor_memory.read_enable);
    assert (mutant.u_survivor_memory.address == gold.u_survivor_memory.address);
    assert (mutant.u_survivor_memory.data_bank == gold.u_survivor_memory.data_bank);
  end

endmodule
