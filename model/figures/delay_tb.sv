`timescale 1ns / 1ps

// Measures, on the RTL of cpmd_chip: the core cycles from the 24th rising SCK edge of a SOFT_RESET
// write, and from the falling TCK edge in Update-DR that sets MBIST_CTRL.RUN, to rst_dp_n falling;
// the MBIST cycle count with adc_clk never run, running, and stopped after running; and what the
// output port launches on the out_clk edges around a data-path reset in mid-burst.
// Drivers are the project's tb/spi_master.sv, tb/tap_master.sv and tb/adc_source.sv, unchanged.
module delay_tb;

  logic clk;
  logic rst_n;
  logic test_en;
  wire adc_clk;
  wire [9:0] adc_a_data;
  wire [9:0] adc_b_data;
  wire [7:0] out_data;
  wire out_valid;
  wire out_clk;
  wire lock;
  wire irq;
  wire spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire tck, tms, tdi, tdo, trst_n;

  cpmd_chip dut (.clk(clk), .rst_n(rst_n), .adc_clk(adc_clk), .adc_a_data(adc_a_data), .adc_b_data(adc_b_data),
                 .out_data(out_data), .out_valid(out_valid), .out_clk(out_clk), .lock(lock), .irq(irq),
                 .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
                 .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n), .test_en(test_en));
  adc_source u_adc (.adc_clk(adc_clk), .adc_a_data(adc_a_data), .adc_b_data(adc_b_data));
  spi_master u_spi (.rst_n(rst_n), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));
  tap_master u_tap (.tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo));

  real period;
  real phase;
  bit  clk_enable;
  longint cycle;
  realtime clk_edge [longint];

  initial begin
    if (!$value$plusargs("phase_ns=%f", phase))
      phase = 0.0;
    period = 7.272;
    clk = 1'b0;
    clk_enable = 1'b0;
    cycle = 0;
    #(phase);
    forever begin
      wait (clk_enable);
      #(period / 2.0) clk = 1'b1;
      #(period / 2.0) clk = 1'b0;
    end
  end

  realtime last_rise;
  always @(posedge clk) begin
    cycle++;
    last_rise = $realtime;
  end

  // clk edges are counted from the last rising SCK edge, which is the 24th of a full frame
  longint  sck_rise_cycle;
  realtime sck_rise_time;
  always @(posedge spi_sck) begin
    sck_rise_cycle = cycle;
    sck_rise_time = $realtime;
  end

  // RESET EVENTS
  realtime dp_fall_time;
  longint  dp_fall_cycle;
  int      dp_fall_count_phase;
  bit      dp_fall_seen;
  always @(negedge dut.u_core.rst_dp_n) begin
    dp_fall_time = $realtime;
    dp_fall_cycle = cycle;
    dp_fall_count_phase = dut.u_core.u_clock_reset.u_clock_divider.count;
    dp_fall_seen = 1'b1;
  end

  realtime run_rise_time;
  longint  run_rise_cycle;
  always @(posedge dut.u_core.mbist_run) begin
    run_rise_time = $realtime;
    run_rise_cycle = cycle;
  end

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    u_spi.write(address, data);
  endtask

  task automatic power_up();
    clk_enable = 1'b1;
    u_tap.reset_by_trst();
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
  endtask

  // SOFT RESET DELAY
  task automatic soft_reset_trial(input real lead_ns);
    realtime commit;
    longint  commit_cycle;
    #(lead_ns);
    dp_fall_seen = 1'b0;
    reg_write(7'h01, 16'h0062);
    commit = u_spi.last_commit;
    wait (dp_fall_seen);
    // clk edges after the SCK edge up to and including the one that dropped rst_dp_n
    if (sck_rise_time != commit)
      $display("ERROR the last SCK rise is not the 24th");
    $display("SOFT_RESET sck_to_next_clk_ns %.3f clk_edges %0d delay_ns %.3f",
             (dp_fall_time - commit) - period * (dp_fall_cycle - sck_rise_cycle - 1),
             dp_fall_cycle - sck_rise_cycle, dp_fall_time - commit);
    reg_write(7'h01, 16'h0060);
    repeat (100) @(posedge clk);
  endtask

  // MBIST
  task automatic mbist_trial(input string label, output int cycles_read);
    logic [63:0] captured;
    logic [28:0] status;
    dp_fall_seen = 1'b0;
    u_tap.load_ir(4'h9);
    u_tap.shift_dr(1, 64'd1, captured);
    wait (dp_fall_seen);
    $display("MBIST_START %s tck_to_next_clk_ns %.3f clk_edges %0d delay_ns %.3f", label,
             (dp_fall_time - run_rise_time) - period * (dp_fall_cycle - run_rise_cycle - 1),
             dp_fall_cycle - run_rise_cycle, dp_fall_time - run_rise_time);
    wait (dut.u_core.u_mbist_ctrl.status[1]);
    repeat (40) @(posedge tck);
    u_tap.load_ir(4'hA);
    u_tap.shift_dr(29, 64'd0, captured);
    status = captured[28:0];
    cycles_read = status[28:13];
    $display("MBIST_CYCLES %s cycles %0d pass 0x%03h done %0d running %0d", label, status[28:13], status[12:2],
             status[1], status[0]);
    u_tap.load_ir(4'h9);
    u_tap.shift_dr(1, 64'd0, captured);
    repeat (200) @(posedge clk);
  endtask

  // OUTPUT PORT AROUND A DATA-PATH RESET
  // Records out_valid and out_data just after each rising out_clk edge from two edges before
  // rst_dp_n falls to three edges after it.
  realtime out_edge_time [$];
  logic    out_edge_valid [$];
  logic [7:0] out_edge_data [$];
  always @(posedge out_clk) begin
    #(0.5);
    out_edge_time.push_back($realtime - 0.5);
    out_edge_valid.push_back(out_valid);
    out_edge_data.push_back(out_data);
    if (out_edge_time.size() > 64) begin
      void'(out_edge_time.pop_front());
      void'(out_edge_valid.pop_front());
      void'(out_edge_data.pop_front());
    end
  end


  task automatic report_output(input string label);
    string line;
    int after;
    line = "";
    after = 0;
    foreach (out_edge_time[index]) begin
      if (out_edge_time[index] >= dp_fall_time - 3 * 4 * period && after < 4) begin
        line = {line, $sformatf(" [%.3f ns v%0d d%02h]", out_edge_time[index] - dp_fall_time,
                                out_edge_valid[index], out_edge_data[index])};
        if (out_edge_time[index] > dp_fall_time)
          after++;
      end
    end
    $display("OUTPUT %s div4_count_at_fall %0d edges:%s", label, dp_fall_count_phase, line);
  endtask

  // Burst starts are recorded as the out_clk edges that launch a byte after one without.
  realtime burst_starts [$];
  bit      previous_valid;
  always @(posedge out_clk) begin
    #(0.5);
    if (out_valid === 1'b1 && !previous_valid)
      burst_starts.push_back($realtime - 0.5);
    previous_valid = out_valid === 1'b1;
  end

  task automatic wait_bursts(input int count);
    int target;
    target = burst_starts.size() + count;
    while (burst_starts.size() < target) @(posedge out_clk);
  endtask

  // The request is timed so that rst_dp_n falls bytes_in out_clk periods plus fine_ns after the
  // start of a predicted burst. Bursts come every 64 symbols while the engine follows adc_clk.
  task automatic output_trial(input int kind, input int bytes_in, input real fine_ns);
    logic [63:0] captured;
    realtime burst_period;
    realtime latency;
    realtime call;
    realtime target;
    realtime predicted;
    u_adc.stop();
    u_adc.load("tests/cases/traffic/adc.hex");
    reg_write(7'h01, 16'h0061);
    u_adc.start();
    wait_bursts(3);
    burst_period = burst_starts[burst_starts.size() - 1] - burst_starts[burst_starts.size() - 2];

    // LATENCY OF THE REQUEST, measured with a write that changes nothing
    if (kind == 0) begin
      call = $realtime;
      reg_write(7'h01, 16'h0061);
      latency = u_spi.last_commit - call + 5.5 * period;
    end else begin
      @(negedge tck);
      call = $realtime;
      u_tap.load_ir(4'h9);
      u_tap.shift_dr(1, 64'd0, captured);
      latency = u_tap.last_update_dr - 25.0 - call + 3.5 * period;
    end

    predicted = burst_starts[burst_starts.size() - 1];
    while (predicted + bytes_in * 4 * period + fine_ns - latency < $realtime + 200.0)
      predicted += burst_period;
    target = predicted + bytes_in * 4 * period + fine_ns;
    #(target - latency - $realtime);
    dp_fall_seen = 1'b0;
    if (kind == 0)
      reg_write(7'h01, 16'h0063);
    else begin
      // the TAP sequence starts at the next falling tck edge
      u_tap.load_ir(4'h9);
      u_tap.shift_dr(1, 64'd1, captured);
    end
    wait (dp_fall_seen);
    repeat (40) @(posedge clk);
    report_output($sformatf("%s bytes_in %0d fine %.2f target_error_ns %.1f", kind == 0 ? "soft_reset" : "mbist",
                            bytes_in, fine_ns, dp_fall_time - target));
    if (kind == 1) begin
      wait (dut.u_core.u_mbist_ctrl.status[1]);
      u_tap.load_ir(4'h9);
      u_tap.shift_dr(1, 64'd0, captured);
    end
    reg_write(7'h01, 16'h0060);
    repeat (100) @(posedge clk);
  endtask

  initial begin
    string test;
    int cycles_read;
    rst_n = 1'b1;
    test_en = 1'b0;
    previous_valid = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "delays";
    #(0.001);
    power_up();
    if (test == "delays") begin
      // adc_clk has not run since rst_n
      mbist_trial("adc_clk_never_run", cycles_read);
      for (int trial = 0; trial < 12; trial++)
        soft_reset_trial(13.1 * trial + 0.37);
      u_adc.start();
      repeat (40) @(posedge clk);
      for (int trial = 0; trial < 8; trial++) begin
        #(7.9 * trial + 0.21);
        mbist_trial("adc_clk_running", cycles_read);
      end
      u_adc.stop();
      repeat (40) @(posedge clk);
      mbist_trial("adc_clk_stopped_after_running", cycles_read);
    end else if (test == "output") begin
      for (int trial = 0; trial < 8; trial++)
        output_trial(0, 2 + trial, 3.9 * trial + 0.3);
      for (int trial = 0; trial < 6; trial++)
        output_trial(1, 3 + 2 * trial, 5.3 * trial + 0.7);
    end
    $display("DONE");
    $finish;
  end

endmodule
