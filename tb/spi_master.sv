`timescale 1ns / 1ps

module spi_master (
  input  logic rst_n,
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  inout  wire  spi_miso
);

  // The master samples MISO 50 ns after the falling SCK edge at 10 MHz. The chip may take
  // at most five core cycles (36.4 ns) from that edge to MISO, which leaves 13.6 ns for the
  // board and the master's setup time.
  localparam int MISO_BUDGET_CYCLES = 5;

  // The chip takes the line once its synchronized select has followed spi_cs_n, at most three
  // core cycles after the fall, and its reset synchronizer adds two cycles after rst_n rises.
  localparam int  ENABLE_CYCLES = 3;
  localparam int  RESET_RELEASE_CYCLES = 2;
  localparam real RELEASE_CHECK_NS = 1.0;       // inside the pad's disable time
  localparam real PROBE_LEAD_NS = 2.0;          // before each rising SCK edge

  typedef enum logic [1:0] {LINE_RELEASED, LINE_LOW, LINE_HIGH, LINE_UNKNOWN} line_state_t;

  real     half_ns;                      // SCK high and low time
  real     clk_period_ns;
  bit      monitor_on;
  realtime last_sck_fall;
  realtime last_cs_fall;
  realtime last_cs_rise;
  realtime last_rst_rise;
  realtime last_commit;                  // 24th rising edge of the last frame
  realtime worst_miso_delay;
  realtime worst_enable_delay;
  int      frames;
  int      handovers;
  bit      failed;

  // SHARED MISO LINE
  // A second slave shares the line, and a pull-up holds it high while nobody drives it. A
  // released line reads high, so the probe pulls it low for a moment to tell it from one that
  // the chip drives high. Two-state simulation gives a driven high there, four-state an X.
  logic    other_cs_n;                   // select of the second slave
  logic    other_data;
  logic    probe_low;
  bit      borrowed;                     // the second slave or the probe drives the line
  realtime borrow_end;

  assign spi_miso = other_cs_n ? 1'bz : other_data;
  assign spi_miso = probe_low ? 1'b0 : 1'bz;
  pullup (spi_miso);

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    half_ns = 50.0;
    clk_period_ns = 7.2727;
    monitor_on = 1'b0;
    last_sck_fall = 0;
    last_cs_fall = 0;
    last_cs_rise = 0;
    last_rst_rise = 0;
    last_commit = 0;
    worst_miso_delay = 0;
    worst_enable_delay = 0;
    frames = 0;
    handovers = 0;
    failed = 1'b0;
    other_cs_n = 1'b1;
    other_data = 1'b0;
    probe_low = 1'b0;
    borrowed = 1'b0;
    borrow_end = -1.0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%0t)", message, $realtime);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  function automatic bit from_chip();
    return !borrowed && $realtime != borrow_end;
  endfunction

  task automatic probe(output line_state_t line_state);
    logic idle_level;
    logic pulled_level;
    wait (!borrowed);
    borrowed = 1'b1;
    idle_level = spi_miso;
    probe_low = 1'b1;
    #(0.5);
    pulled_level = spi_miso;
    borrow_end = $realtime;
    probe_low = 1'b0;
    borrowed = 1'b0;
    #(0.5);
    if (idle_level === 1'b1 && pulled_level === 1'b0)
      line_state = LINE_RELEASED;
    else if (idle_level === 1'b0 && pulled_level === 1'b0)
      line_state = LINE_LOW;
    else if (idle_level === 1'b1 && pulled_level !== 1'b0)
      line_state = LINE_HIGH;
    else
      line_state = LINE_UNKNOWN;
  endtask

  task automatic expect_released(input string what);
    line_state_t line_state;
    probe(line_state);
    if (line_state != LINE_RELEASED)
      fail($sformatf("spi_miso is not released %s (%s)", what, line_state.name()));
  endtask

  task automatic expect_driven(input logic level, input string what);
    line_state_t line_state;
    line_state_t expected;
    expected = level ? LINE_HIGH : LINE_LOW;
    probe(line_state);
    if (line_state != expected)
      fail($sformatf("spi_miso is %s %s, expected %s", line_state.name(), what, expected.name()));
  endtask

  // The chip must drive the line from this time on, while it stays selected and out of reset
  function automatic realtime enable_deadline();
    realtime select_seen;
    select_seen = last_cs_fall;
    if (last_rst_rise + RESET_RELEASE_CYCLES * clk_period_ns > select_seen)
      select_seen = last_rst_rise + RESET_RELEASE_CYCLES * clk_period_ns;
    return select_seen + ENABLE_CYCLES * clk_period_ns;
  endfunction

  // The second slave is selected right after the chip and drives a low and then a high level
  task automatic hand_over();
    borrowed = 1'b1;
    other_data = 1'b0;
    other_cs_n = 1'b0;
    #(4.0);
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso reads %b while the second slave drives it low after the chip's frame", spi_miso));
    other_data = 1'b1;
    #(4.0);
    if (spi_miso !== 1'b1)
      fail($sformatf("spi_miso reads %b while the second slave drives it high after the chip's frame", spi_miso));
    borrow_end = $realtime;
    other_cs_n = 1'b1;
    borrowed = 1'b0;
    #(1.0);
    handovers++;
  endtask

  // MISO TIMING
  always @(negedge spi_sck)
    last_sck_fall = $realtime;

  always @(negedge spi_cs_n)
    last_cs_fall = $realtime;

  always @(posedge spi_cs_n)
    last_cs_rise = $realtime;

  always @(posedge rst_n)
    last_rst_rise = $realtime;

  // rst_n releases the line without waiting for a clk edge, also in the middle of a frame
  always @(negedge rst_n) begin
    #(RELEASE_CHECK_NS);
    if (monitor_on && rst_n === 1'b0)
      expect_released("after rst_n fell");
  end

  always @(spi_miso) begin
    if (monitor_on && from_chip()) begin
      if (rst_n !== 1'b1) begin
        if (spi_miso !== 1'b1)
          fail("spi_miso is driven while rst_n is low");
      end else if (spi_cs_n !== 1'b0) begin
        if (spi_miso !== 1'b1)
          fail("spi_miso is driven while spi_cs_n is high");
      end else if (spi_miso === 1'b0 && $realtime <= enable_deadline() + 0.01 &&
                   $realtime - last_cs_fall > RELEASE_CHECK_NS) begin
        if ($realtime - last_cs_fall > worst_enable_delay)
          worst_enable_delay = $realtime - last_cs_fall;
      end else if ($realtime - last_sck_fall <= MISO_BUDGET_CYCLES * clk_period_ns) begin
        if ($realtime - last_sck_fall > worst_miso_delay)
          worst_miso_delay = $realtime - last_sck_fall;
      end else begin
        fail($sformatf("spi_miso changed %.1f ns after the last falling SCK edge, over the budget of %0d core cycles",
                       $realtime - last_sck_fall, MISO_BUDGET_CYCLES));
      end
    end
  end

  // FRAMES
  // A frame of any length. A read captures MISO on the rising edges 9 to 24. An open frame leaves
  // the chip selected after the last edge, and closing it ends the frame.
  task automatic run_open_frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                                input int edges, output logic [15:0] read_data);
    logic [23:0] shift;
    realtime     half_start;
    line_state_t line_state;
    bit          data_phase;

    shift = {read, address, read ? 16'h0000 : write_data};
    read_data = '0;
    expect_released("before the frame");
    half_start = $realtime;
    spi_cs_n = 1'b0;
    spi_mosi = shift[23];
    check_select();
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (edge_number > 1) begin
        half_start = $realtime;
        spi_mosi = edge_number <= 24 ? shift[24 - edge_number] : 1'b1;
      end
      #(half_start + half_ns - PROBE_LEAD_NS - $realtime);
      probe(line_state);
      #(half_start + half_ns - $realtime);
      spi_sck = 1'b1;
      if (edge_number == 24)
        last_commit = $realtime;
      data_phase = read && edge_number >= 9 && edge_number <= 24;
      if (line_state == LINE_UNKNOWN)
        fail($sformatf("spi_miso is unknown at rising edge %0d", edge_number));
      if (rst_n !== 1'b1) begin
        if (line_state != LINE_RELEASED)
          fail($sformatf("spi_miso is driven at rising edge %0d while rst_n is low", edge_number));
      end else if ($realtime - PROBE_LEAD_NS > enable_deadline()) begin
        if (line_state == LINE_RELEASED)
          fail($sformatf("spi_miso is released at rising edge %0d of a frame", edge_number));
        else if (!data_phase && line_state != LINE_LOW)
          fail($sformatf("spi_miso is high at rising edge %0d, outside the data phase of a read", edge_number));
      end
      if (data_phase)
        read_data[24 - edge_number] = spi_miso;
      #(half_ns);
      spi_sck = 1'b0;
    end
  endtask

  // The line stays released until the synchronized select follows spi_cs_n, two to three core
  // cycles after the fall, and is then driven low until the first data bit.
  task automatic check_select();
    realtime fall_time;
    fall_time = $realtime;
    #(RELEASE_CHECK_NS);
    expect_released("as spi_cs_n falls");
    #(fall_time + (ENABLE_CYCLES - 1) * clk_period_ns - 0.5 - $realtime);
    expect_released("two core cycles after spi_cs_n fell");
    if (rst_n === 1'b1 && enable_deadline() + 0.5 < fall_time + half_ns - PROBE_LEAD_NS - 1.0) begin
      #(enable_deadline() + 0.5 - $realtime);
      if (rst_n === 1'b1)
        expect_driven(1'b0, $sformatf("%.1f ns after spi_cs_n fell", $realtime - fall_time));
    end
  endtask

  task automatic select();
    spi_cs_n = 1'b0;
  endtask

  // The second slave takes the line as soon as the chip's release time has passed
  task automatic deselect();
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(RELEASE_CHECK_NS);
    expect_released("after spi_cs_n rose");
    hand_over();
  endtask

  task automatic run_close_frame();
    realtime rise_time;
    #(half_ns);
    rise_time = $realtime;
    deselect();
    #(rise_time + half_ns - $realtime);
    frames++;
  endtask

  // Every frame runs in this one process, which keeps the compiled bench small
  bit          request_open;
  bit          request_close;
  bit          request_read;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  int          request_edges;
  logic [15:0] reply_data;

  initial begin
    request_open = 1'b0;
    request_close = 1'b0;
  end

  always begin
    wait (request_open || request_close);
    if (request_open)
      run_open_frame(request_read, request_address, request_data, request_edges, reply_data);
    if (request_close)
      run_close_frame();
    request_open = 1'b0;
    request_close = 1'b0;
  end

  task automatic open_frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                            input int edges, output logic [15:0] read_data);
    request_read = read;
    request_address = address;
    request_data = write_data;
    request_edges = edges;
    request_open = 1'b1;
    wait (!request_open);
    read_data = reply_data;
  endtask

  task automatic close_frame();
    request_close = 1'b1;
    wait (!request_close);
  endtask

  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                       input int edges, output logic [15:0] read_data);
    request_read = read;
    request_address = address;
    request_data = write_data;
    request_edges = edges;
    request_close = 1'b1;
    request_open = 1'b1;
    wait (!request_open && !request_close);
    read_data = reply_data;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b0, address, data, 24, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame(1'b1, address, 16'h0000, 24, data);
  endtask

  task automatic expect_value(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, data, expected));
  endtask

endmodule
