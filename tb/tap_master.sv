`timescale 1ns / 1ps

module tap_master (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  localparam real HALF_PERIOD_NS = 25.0;

  `include "tap_states.svh"

  tap_state_t state;                     // reference state machine
  bit         armed;                     // set once trst_n has reset the TAP
  realtime    last_capture_dr;
  realtime    last_update_dr;
  longint     tdo_edges;
  bit         failed;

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
    failed = 1'b0;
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

  // REFERENCE STATE AND TDO CHECKS
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (armed && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is high in %s, where the TAP is not shifting", state.name()));
      if (state == CAPTURE_DR)
        last_capture_dr = $realtime;
      if (state == UPDATE_DR)
        last_update_dr = $realtime;
      state <= next_state(state, tms);
    end
  end

  always @(posedge tck)
    if (armed && trst_n === 1'b0 && tdo !== 1'b0)
      fail("tdo is high while trst_n is low");

  always @(negedge trst_n)
    armed = 1'b1;

  // The falling edges lie on multiples of the period, which avoids a race with the edge itself
  function automatic bit at_falling_edge();
    real phase;
    phase = $realtime - 2.0 * HALF_PERIOD_NS * $floor($realtime / (2.0 * HALF_PERIOD_NS));
    return tck === 1'b0 && (phase < 0.5 || phase > 2.0 * HALF_PERIOD_NS - 0.01);
  endfunction

  always @(tdo) begin
    tdo_edges++;
    if (armed && trst_n === 1'b1 && !at_falling_edge())
      fail("tdo changed away from a falling tck edge");
    if (armed && trst_n === 1'b0 && tdo !== 1'b0)
      fail("tdo is high while trst_n is low");
  end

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
