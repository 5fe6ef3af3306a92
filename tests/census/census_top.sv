// Second top around the locked bench that counts the load enables of the clk register groups.
`timescale 1ns / 1ps

`define CORE bench.dut.u_core
`define FC   `CORE.u_frame_control
`define EQ   `CORE.u_equalizer
`define TR   `CORE.u_trellis
`define ANT0 `EQ.g_antenna[0].u_antenna
`define ANT1 `EQ.g_antenna[1].u_antenna

`define GROUP(instance, label, count, load) \
  census_group #(.NAME(label), .FLOPS(count)) instance (.clk(clk), .counting(counting), .enable(load));

module census_top;

  cpmd_tb bench ();

  logic clk;
  logic counting;

  assign clk      = `CORE.clk;
  assign counting = `CORE.rst_clk_n === 1'b1;

  longint cycles = 0;

  always @(posedge clk)
    if (counting)
      cycles <= cycles + 1;

  final
    $display("CENSUS_CYCLES %0d", cycles);

  // FRAME CONTROL
  `GROUP(g_sign_window, "fc.sign_window", 256, `FC.u_search.x_valid | `FC.u_search.rotate)
  `GROUP(g_correlation, "fc.correlation", 32, `FC.u_search.rotate)
  `GROUP(g_metric, "fc.metric", 8, `FC.u_search.slot_busy && `FC.u_search.slot_cycle == 5'd20)
  `GROUP(g_detection, "fc.detection", 23, `FC.u_search.decide)
  `GROUP(g_frame_position, "fc.frame_position", 11, `FC.u_search.slot_begin | `FC.u_search.decide)
  `GROUP(g_phase_held, "fc.phase_held", 5, `FC.pilot_phase_valid)
  `GROUP(g_read_address, "fc.read_address", 8, `FC.read)
  `GROUP(g_train_k, "fc.train_k", 7, `FC.stream_first[1])
  `GROUP(g_reference_symbols, "fc.reference_symbols", 32,
         (`FC.u_reference.start && `FC.u_reference.first)
         || (`FC.u_reference.count != 4'd0 && `FC.u_reference.steps_left != 3'd0))
  `GROUP(g_reference_phase, "fc.reference_phase", 10, `FC.u_reference.count == 4'd8)
  `GROUP(g_reference_sine, "fc.reference_sine", 10, `FC.u_reference.count == 4'd9)
  `GROUP(g_reference_cosine, "fc.reference_cosine", 10, `FC.u_reference.count == 4'd10)
  `GROUP(g_store_a_address, "fc.store_a.address", 8, `FC.u_store_a.write | `FC.u_store_a.read)
  `GROUP(g_store_b_address, "fc.store_b.address", 8, `FC.u_store_b.write | `FC.u_store_b.read)
  `GROUP(g_store_a_sample, "fc.store_a.sample", 20, `FC.u_store_a.write)
  `GROUP(g_store_b_sample, "fc.store_b.sample", 20, `FC.u_store_b.write)
  `GROUP(g_store_a_read_data, "fc.store_a.read_data", 32, `FC.u_store_a.u_mem.read_pending)
  `GROUP(g_store_b_read_data, "fc.store_b.read_data", 32, `FC.u_store_b.u_mem.read_pending)

  // INPUT BUFFERS
  `GROUP(g_buffer_a_pointer, "sb_a.read_pointer", 18, `CORE.u_sample_buffer_a.pop)
  `GROUP(g_buffer_b_pointer, "sb_b.read_pointer", 18, `CORE.u_sample_buffer_b.pop)
  `GROUP(g_buffer_a_read_data, "sb_a.read_data", 32, `CORE.u_sample_buffer_a.u_mem.b_read_pending)
  `GROUP(g_buffer_b_read_data, "sb_b.read_data", 32, `CORE.u_sample_buffer_b.u_mem.b_read_pending)

  // EQUALIZER ANTENNAS
  `GROUP(g_ant0_staged, "eq.ant0.staged", 40, `ANT0.x_valid)
  `GROUP(g_ant1_staged, "eq.ant1.staged", 40, `ANT1.x_valid)
  `GROUP(g_ant0_window, "eq.ant0.window", 500, `ANT0.window_shift)
  `GROUP(g_ant1_window, "eq.ant1.window", 500, `ANT1.window_shift)
  `GROUP(g_ant0_chain, "eq.ant0.chain", 460, 1'b1)
  `GROUP(g_ant1_chain, "eq.ant1.chain", 460, 1'b1)
  `GROUP(g_ant0_tail, "eq.ant0.tail", 60, `ANT0.tail_capture)
  `GROUP(g_ant1_tail, "eq.ant1.tail", 60, `ANT1.tail_capture)
  `GROUP(g_ant0_operands, "eq.ant0.operands", 82, 1'b1)
  `GROUP(g_ant1_operands, "eq.ant1.operands", 82, 1'b1)
  `GROUP(g_ant0_output, "eq.ant0.output", 52, `ANT0.output_sum)
  `GROUP(g_ant1_output, "eq.ant1.output", 52, `ANT1.output_sum)

  // MAC UNITS AND TAP STORES
  `define UNIT(A, U, ANT) \
    `GROUP(g_ant``A``_mac``U``_pipeline, `"eq.ant``A``.mac``U``.pipeline`", 282, 1'b1) \
    `GROUP(g_ant``A``_mac``U``_first_sum, `"eq.ant``A``.mac``U``.first_sum`", 60, ANT.g_unit[U].u_mac.first_enable) \
    `GROUP(g_ant``A``_mac``U``_second_sum, `"eq.ant``A``.mac``U``.second_sum`", 60, ANT.g_unit[U].u_mac.second_enable) \
    `GROUP(g_ant``A``_mac``U``_training_sum, `"eq.ant``A``.mac``U``.training_sum`", 60, ANT.g_unit[U].u_mac.training_enable) \
    `GROUP(g_ant``A``_mac``U``_updated_tap, `"eq.ant``A``.mac``U``.updated_tap`", 32, ANT.g_unit[U].u_mac.update_enable) \
    `GROUP(g_ant``A``_store``U``_active_data, `"eq.ant``A``.store``U``.active_data`", 32, ANT.g_unit[U].u_store.u_sram.a_read_pending) \
    `GROUP(g_ant``A``_store``U``_training_data, `"eq.ant``A``.store``U``.training_data`", 32, ANT.g_unit[U].u_store.u_sram.b_read_pending)

  `UNIT(0, 0, `ANT0)
  `UNIT(0, 1, `ANT0)
  `UNIT(1, 0, `ANT1)
  `UNIT(1, 1, `ANT1)

  // EQUALIZER CONTROL, LMS ERROR AND COMBINER
  `GROUP(g_lanes, "eq.lanes", 100, 1'b1)
  `GROUP(g_snapshot_select, "eq.snapshot_select", 7, `EQ.tap_select_write)
  `GROUP(g_snapshot_address, "eq.snapshot_address", 5, `EQ.snapshot_issue)
  `GROUP(g_tap_value, "eq.tap_value", 32, `EQ.snapshot_wait[2] && !`EQ.snapshot_pending)
  `GROUP(g_reference_even, "eq.lms.reference_even", 20, `EQ.u_error.d_valid && !`EQ.u_error.d_odd)
  `GROUP(g_reference_odd, "eq.lms.reference_odd", 20, `EQ.u_error.d_valid && `EQ.u_error.d_odd)
  `GROUP(g_antenna_sums, "eq.lms.antenna_sums", 52, `EQ.u_error.output_sum)
  `GROUP(g_error, "eq.lms.error", 24, `EQ.u_error.error_load)
  `GROUP(g_combiner, "eq.combiner", 42, `EQ.u_combiner.combine)

  // TRELLIS
  `GROUP(g_metric_set0, "tr.metric_set0", 704,
         (`TR.read_active && !`TR.read_set) || (`TR.write_active && `TR.read_set))
  `GROUP(g_metric_set1, "tr.metric_set1", 704,
         (`TR.read_active && `TR.read_set) || (`TR.write_active && !`TR.read_set))
  `GROUP(g_tail_set0, "tr.tail_set0", 128,
         (`TR.read_active && !`TR.read_set) || (`TR.write_active && `TR.read_set))
  `GROUP(g_tail_set1, "tr.tail_set1", 128,
         (`TR.read_active && `TR.read_set) || (`TR.write_active && !`TR.read_set))
  `GROUP(g_samples, "tr.samples", 32, `TR.y_valid)
  `GROUP(g_projection, "tr.projection", 224, `TR.fill | `TR.read_active)
  `GROUP(g_butterfly, "tr.butterfly_pipeline", 208, 1'b1)
  `GROUP(g_best, "tr.best_state", 17, `TR.write_active)
  `GROUP(g_decision_word, "tr.decision_word", 32, `TR.write_active)
  `GROUP(g_reversal, "tr.reversal", 128,
         (`TR.u_traceback.data_valid && `TR.u_traceback.decoding)
         || (`TR.u_traceback.bytes_left != 5'd0 && `TR.u_traceback.byte_wait == 2'd0))
  `GROUP(g_walk, "tr.traceback_walk", 17, `TR.u_traceback.start | `TR.u_traceback.data_valid)
  `GROUP(g_symbol_context, "tr.symbol_context", 13, `TR.y_valid)
  `GROUP(g_segment_back, "tr.segment_back", 13, `TR.front == 5'd8)
  `GROUP(g_bank0_read_data, "tr.bank0.read_data", 32, `TR.u_survivor_memory.g_bank[0].u_bank.read_pending)
  `GROUP(g_bank1_read_data, "tr.bank1.read_data", 32, `TR.u_survivor_memory.g_bank[1].u_bank.read_pending)
  `GROUP(g_bank2_read_data, "tr.bank2.read_data", 32, `TR.u_survivor_memory.g_bank[2].u_bank.read_pending)

  // OUTPUT PORT
  `define ENTRY(K) \
    `GROUP(g_fifo``K, `"op.fifo``K`", 8, \
           `CORE.u_output_port.byte_valid && !`CORE.u_output_port.fifo_full \
           && `CORE.u_output_port.wr_ptr[2:0] == 3'd``K)

  `ENTRY(0)
  `ENTRY(1)
  `ENTRY(2)
  `ENTRY(3)
  `ENTRY(4)
  `ENTRY(5)
  `ENTRY(6)
  `ENTRY(7)
  `GROUP(g_stage_data, "op.stage_data", 8, `CORE.u_output_port.div4_rise && !`CORE.u_output_port.fifo_empty)

  // REGISTER FILE AND SPI
  `GROUP(g_config, "rf.config", 27, `CORE.u_reg_file.reg_write)
  `GROUP(g_overflow_count, "rf.overflow_count", 16,
         `CORE.u_reg_file.write_overflow_count | `CORE.u_reg_file.overflow_event)
  `GROUP(g_frame_register, "rf.frame_position", 10, `CORE.u_reg_file.slot_start)
  `GROUP(g_receive, "spi.receive", 17, `CORE.u_spi_slave.sck_rise)
  `GROUP(g_transmit, "spi.transmit", 16, `CORE.u_spi_slave.read_load | `CORE.u_spi_slave.sck_fall)

endmodule
