// Core of the demodulator: capture, equalizer, trellis, output, control and test.
module cpmd_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic [9:0] adc_a_data,
  input  logic [9:0] adc_b_data,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_clk,
  output logic       lock,
  output logic       irq,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_en,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  output logic       tdo_en,
  input  logic       test_en
);

  // CLOCKS AND RESETS
  logic test_mode;
  logic adc_clk_q;
  logic clk_div4;
  logic div4_rise;
  logic rst_clk_n;
  logic rst_dp_n;
  logic rst_adc_n;
  logic rst_div_n;
  logic scan_en;
  logic dp_in_reset;
  logic adc_in_reset;
  logic soft_reset;
  logic mbist_soft_reset;

  clock_reset u_clock_reset (
    .clk              (clk),
    .adc_clk          (adc_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .test_en          (test_en),
    .soft_reset       (soft_reset),
    .mbist_soft_reset (mbist_soft_reset),
    .adc_clk_q        (adc_clk_q),
    .clk_div4         (clk_div4),
    .div4_rise        (div4_rise),
    .rst_clk_n        (rst_clk_n),
    .rst_dp_n         (rst_dp_n),
    .rst_adc_n        (rst_adc_n),
    .rst_div_n        (rst_div_n),
    .scan_en          (scan_en),
    .dp_in_reset      (dp_in_reset),
    .adc_in_reset     (adc_in_reset)
  );

  // MBIST BUS
  logic        bist_en;
  logic [13:0] bist_cmd;
  logic [10:0] bist_pass;
  logic [28:0] mbist_status;
  logic        mbist_run;

  // ADC CAPTURE AND INPUT BUFFERS
  logic        full_a;
  logic        full_b;
  logic        wr_en_a;
  logic        wr_en_b;
  logic [7:0]  wr_addr_a;
  logic [7:0]  wr_addr_b;
  logic [31:0] wr_data_a;
  logic [31:0] wr_data_b;
  logic [8:0]  wr_ptr_gray_a;
  logic [8:0]  wr_ptr_gray_b;
  logic [8:0]  rd_ptr_gray_a;
  logic [8:0]  rd_ptr_gray_b;
  logic        overflow_toggle;
  logic        overflow_toggle_b;
  logic [8:0]  level_a;
  logic [8:0]  level_b;
  logic        pop;
  logic        sample_valid_a;
  logic        sample_valid_b;
  logic [31:0] sample_a;
  logic [31:0] sample_b;

  adc_capture u_adc_capture_a (
    .adc_clk         (adc_clk),
    .adc_clk_q       (adc_clk_q),
    .rst_adc_n       (rst_adc_n),
    .adc_data        (adc_a_data),
    .rd_ptr_gray     (rd_ptr_gray_a),
    .other_full      (full_b),
    .full            (full_a),
    .wr_en           (wr_en_a),
    .wr_addr         (wr_addr_a),
    .wr_data         (wr_data_a),
    .wr_ptr_gray     (wr_ptr_gray_a),
    .overflow_toggle (overflow_toggle)
  );

  // Both units see the same drop decision, so antenna B's toggle duplicates antenna A's and is not read.
  adc_capture u_adc_capture_b (
    .adc_clk         (adc_clk),
    .adc_clk_q       (adc_clk_q),
    .rst_adc_n       (rst_adc_n),
    .adc_data        (adc_b_data),
    .rd_ptr_gray     (rd_ptr_gray_b),
    .other_full      (full_a),
    .full            (full_b),
    .wr_en           (wr_en_b),
    .wr_addr         (wr_addr_b),
    .wr_data         (wr_data_b),
    .wr_ptr_gray     (wr_ptr_gray_b),
    .overflow_toggle (overflow_toggle_b)
  );

  sample_buffer u_sample_buffer_a (
    .clk          (clk),
    .rst_dp_n     (rst_dp_n),
    .adc_clk      (adc_clk),
    .test_mode    (test_mode),
    .wr_en        (wr_en_a),
    .wr_addr      (wr_addr_a),
    .wr_data      (wr_data_a),
    .wr_ptr_gray  (wr_ptr_gray_a),
    .rd_ptr_gray  (rd_ptr_gray_a),
    .level        (level_a),
    .pop          (pop),
    .sample_valid (sample_valid_a),
    .sample       (sample_a),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .bist_pass    (bist_pass[0]),
    .scan_en      (scan_en)
  );

  sample_buffer u_sample_buffer_b (
    .clk          (clk),
    .rst_dp_n     (rst_dp_n),
    .adc_clk      (adc_clk),
    .test_mode    (test_mode),
    .wr_en        (wr_en_b),
    .wr_addr      (wr_addr_b),
    .wr_data      (wr_data_b),
    .wr_ptr_gray  (wr_ptr_gray_b),
    .rd_ptr_gray  (rd_ptr_gray_b),
    .level        (level_b),
    .pop          (pop),
    .sample_valid (sample_valid_b),
    .sample       (sample_b),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .bist_pass    (bist_pass[1]),
    .scan_en      (scan_en)
  );

  // FRAME CONTROL
  logic        run;
  logic [8:0]  sync_threshold;
  logic        train_en;
  logic [3:0]  mu_shift;
  logic [4:0]  pilot_phase;
  logic        pilot_phase_valid;
  logic        init_done;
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
  logic        trained;
  logic        lock_gained;
  logic        lock_lost;
  logic        train_done;
  logic        decode_en;

  frame_control u_frame_control (
    .clk               (clk),
    .rst_dp_n          (rst_dp_n),
    .level_a           (level_a),
    .level_b           (level_b),
    .sample_valid_a    (sample_valid_a),
    .sample_valid_b    (sample_valid_b),
    .sample_a          (sample_a),
    .sample_b          (sample_b),
    .run               (run),
    .sync_threshold    (sync_threshold),
    .train_en          (train_en),
    .pilot_phase       (pilot_phase),
    .pilot_phase_valid (pilot_phase_valid),
    .init_done         (init_done),
    .bist_en           (bist_en),
    .bist_cmd          (bist_cmd),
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
    .bist_pass         (bist_pass[3:2]),
    .scan_en           (scan_en)
  );

  // EQUALIZER
  logic [6:0]  tap_select;
  logic        tap_select_write;
  logic        tap_ready;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic        y_valid;
  logic [7:0]  y0_i;
  logic [7:0]  y0_q;
  logic [7:0]  y1_i;
  logic [7:0]  y1_q;
  logic [9:0]  y_pos;

  equalizer u_equalizer (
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
    .bist_en          (bist_en),
    .bist_cmd         (bist_cmd),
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
    .bist_pass        (bist_pass[7:4]),
    .scan_en          (scan_en)
  );

  // TRELLIS
  logic       byte_valid;
  logic [7:0] byte_data;

  trellis u_trellis (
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
    .pilot_phase       (pilot_phase),
    .pilot_phase_valid (pilot_phase_valid),
    .byte_valid        (byte_valid),
    .byte_data         (byte_data),
    .bist_pass         (bist_pass[10:8]),
    .scan_en           (scan_en)
  );

  // OUTPUT PORT
  output_port u_output_port (
    .clk        (clk),
    .rst_dp_n   (rst_dp_n),
    .clk_div4   (clk_div4),
    .rst_div_n  (rst_div_n),
    .div4_rise  (div4_rise),
    .test_mode  (test_mode),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_clk    (out_clk),
    .scan_en    (scan_en)
  );

  // SPI AND REGISTERS
  logic [6:0]  reg_addr;
  logic        reg_write;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  spi_slave u_spi_slave (
    .clk         (clk),
    .rst_clk_n   (rst_clk_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_en (spi_miso_en),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en)
  );

  reg_file u_reg_file (
    .clk              (clk),
    .rst_clk_n        (rst_clk_n),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .run              (run),
    .soft_reset       (soft_reset),
    .mu_shift         (mu_shift),
    .train_en         (train_en),
    .sync_threshold   (sync_threshold),
    .tap_select       (tap_select),
    .tap_select_write (tap_select_write),
    .lock             (lock),
    .trained          (trained),
    .dp_in_reset      (dp_in_reset),
    .init_done        (init_done),
    .tap_ready        (tap_ready),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .lock_gained      (lock_gained),
    .lock_lost        (lock_lost),
    .train_done       (train_done),
    .overflow_toggle  (overflow_toggle),
    .buffer_level     (level_a),
    .frame_position   (in_pos),
    .slot_start       (slot_start),
    .irq              (irq),
    .scan_en          (scan_en)
  );

  // TAP AND MBIST
  tap_ctrl u_tap_ctrl (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .mbist_run    (mbist_run),
    .mbist_status (mbist_status)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk                (clk),
    .rst_clk_n          (rst_clk_n),
    .run                (mbist_run),
    .dp_in_reset        (dp_in_reset),
    .adc_in_reset       (adc_in_reset),
    .bist_pass          (bist_pass),
    .soft_reset_request (mbist_soft_reset),
    .bist_en            (bist_en),
    .bist_cmd           (bist_cmd),
    .status             (mbist_status)
  );

endmodule
