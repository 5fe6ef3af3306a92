`timescale 1ns / 1ps

module tap_master (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  inout  wire  tdo
);

  localparam real HALF_PERIOD_NS = 25.0;

  localparam real PROBE_LEAD_NS = 3.0;      // before each rising edge

  `include "tap_states.svh"

  typedef enum logic [1:0] {LINE_RELEASED, LINE_LOW, LINE_HIGH, LINE_UNKNOWN} line_state_t;

  tap_state_t  state;                    // reference state machine
  bit          armed;                    // set once trst_n has reset the TAP
  realtime     last_capture_dr;
  realtime     last_update_dr;
  longint      tdo_edges;
  int          driven_states [16];       // probes that found tdo driven, by reference state
  int          released_states [16];
  bit          failed;

  // SHARED TDO LINE
  // A second TAP device shares the line, and a pull-up holds it high while nobody drives it.
  // A released line reads high, so the probe pulls it low for a moment to tell it from one
  // that the chip drives high. Two-state simulation gives a driven high there, four-state an X.
  logic        other_drive;
  logic        other_value;
  bit          probing;
  realtime     probe_end;

  assign tdo = other_drive ? other_value : 1'bz;
  pullup (tdo);

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    state = TEST_LOGIC_RESET;
    armed = 1'b0;
    last_capture_dr = 0;
    last_update_dr = 0;
    tdo_edges = 0;
    foreach (driven_states[code]) begin
      driven_states[code] = 0;
      released_states[code] = 0;
    end
    failed = 1'b0;
    other_drive = 1'b0;
    other_value = 1'b0;
    probing = 1'b0;
    probe_end = -1.0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%0t)", message, $realtime);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  // TCK runs freely, and the tasks change TMS and TDI after its falling edge
  always begin
    #(HALF_PERIOD_NS) tck = 1'b1;
    #(HALF_PERIOD_NS) tck = 1'b0;
  end

  task automatic probe(output line_state_t line_state);
    logic idle_level;
    logic pulled_level;
    wait (!probing);
    probing = 1'b1;
    idle_level = tdo;
    other_value = 1'b0;
    other_drive = 1'b1;
    #(0.5);
    pulled_level = tdo;
    probe_end = $realtime;
    other_drive = 1'b0;
    probing = 1'b0;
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

  function automatic bit from_chip();
    return !probing && $realtime != probe_end;
  endfunction

  // REFERENCE STATE AND TDO CHECKS
  // The chip drives tdo from the falling edge in Shift-IR or Shift-DR to the falling edge in the
  // next state, so between a falling and a rising edge the line follows the reference state.
  always @(negedge tck) begin
    line_state_t line_state;
    #(HALF_PERIOD_NS - PROBE_LEAD_NS);
    if (armed && tck === 1'b0) begin
      probe(line_state);
      if (line_state == LINE_UNKNOWN)
        fail($sformatf("tdo is unknown in %s", state.name()));
      else if (trst_n !== 1'b1 && line_state != LINE_RELEASED)
        fail("tdo is driven while trst_n is low");
      else if (trst_n === 1'b1 && (state == SHIFT_DR || state == SHIFT_IR)) begin
        if (line_state == LINE_RELEASED)
          fail($sformatf("tdo is released in %s", state.name()));
        driven_states[state]++;
      end else if (trst_n === 1'b1) begin
        if (line_state != LINE_RELEASED)
          fail($sformatf("tdo is driven in %s, where the TAP is not shifting", state.name()));
        released_states[state]++;
      end
    end
  end

  always @(negedge trst_n) begin
    line_state_t line_state;
    #(1.0);
    probe(line_state);
    if (armed && trst_n === 1'b0 && line_state != LINE_RELEASED)
      fail("tdo is still driven 1 ns after trst_n fell");
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (state == CAPTURE_DR)
        last_capture_dr = $realtime;
      if (state == UPDATE_DR)
        last_update_dr = $realtime;
      state <= next_state(state, tms);
    end
  end

  always @(negedge trst_n)
    armed = 1'b1;

  // The falling edges lie on multiples of the period, which avoids a race with the edge itself
  function automatic bit at_falling_edge();
    real phase;
    phase = $realtime - 2.0 * HALF_PERIOD_NS * $floor($realtime / (2.0 * HALF_PERIOD_NS));
    return tck === 1'b0 && (phase < 0.5 || phase > 2.0 * HALF_PERIOD_NS - 0.01);
  endfunction

  always @(tdo) begin
    if (from_chip()) begin
      tdo_edges++;
      if (armed && trst_n === 1'b1 && !at_falling_edge())
        fail("tdo changed away from a falling tck edge");
      if (armed && trst_n === 1'b0 && tdo !== 1'b1)
        fail("tdo is driven while trst_n is low");
    end
  end

  // Every state has been seen with the line released, and both shift states with it driven
  task automatic check_line_coverage();
    tap_state_t probed;
    for (int code = 0; code < 16; code++) begin
      probed = tap_state_t'(code);
      if ((probed == SHIFT_DR || probed == SHIFT_IR) && driven_states[code] == 0)
        fail($sformatf("tdo was never probed in %s", probed.name()));
      if (probed != SHIFT_DR && probed != SHIFT_IR && released_states[code] == 0)
        fail($sformatf("tdo was never probed in %s", probed.name()));
    end
  endtask

  // SEQUENCES
  task automatic clock(input logic select, input logic data, output logic sampled);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    #(1.0);
  endtask

  task automatic clocks(input logic select, input int count);
    logic unused;
    repeat (count)
      clock(select, 1'b0, unused);
  endtask

  // The release of trst_n is synchronized to TCK, so TMS stays high for a few edges after it
  task automatic release_trst();
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b1;
    clocks(1'b1, 5);
    clocks(1'b0, 1);
  endtask

  task automatic reset_by_trst();
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    release_trst();
  endtask

  task automatic assert_trst();
    trst_n = 1'b0;
  endtask

  // Five cycles with TMS high reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    clocks(1'b1, 5);
    if (state != TEST_LOGIC_RESET)
      fail("the reference TAP state is not Test-Logic-Reset after five TMS cycles");
    clocks(1'b0, 1);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    if (state != RUN_TEST_IDLE)
      fail("shift_ir starts outside Run-Test/Idle");
    clocks(1'b1, 2);
    clocks(1'b0, 2);
    for (int bit_number = 0; bit_number < 4; bit_number++)
      clock(bit_number == 3, instruction[bit_number], captured[bit_number]);
    clocks(1'b1, 1);
    clocks(1'b0, 1);
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
    if (captured !== 4'b0101)
      fail($sformatf("the IR captured 0x%h, expected 0x5", captured));
  endtask

  // Data registers shift least significant bit first
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    if (state != RUN_TEST_IDLE)
      fail("shift_dr starts outside Run-Test/Idle");
    data_out = '0;
    clocks(1'b1, 1);
    clocks(1'b0, 2);
    for (int bit_number = 0; bit_number < length; bit_number++)
      clock(bit_number == length - 1, data_in[bit_number], data_out[bit_number]);
    clocks(1'b1, 1);
    clocks(1'b0, 1);
  endtask

endmodule
