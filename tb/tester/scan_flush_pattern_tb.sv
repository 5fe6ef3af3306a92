// Writes the scan entry and 0011 flush pattern from the chip netlist and checks every chain's output.
`timescale 1ns / 1ps

module scan_flush_pattern_tb;
  import tester_pins::*;

  localparam int         CHAINS = 8;
  localparam int         RESET_ROWS = 16;
  localparam int         TAIL_ROWS = 64;        // flush bits strobed past the longest chain
  localparam logic [3:0] IR_SCAN_MODE = 4'h8;

  // One 40 ns cycle is one shift at 25 MHz. TCK takes two cycles, 12.5 MHz.
  pattern_writer #(
    .PERIOD_NS     (40.0),
    .STROBE_NS     (15.0),
    .RISE_NS       (20.0),
    .FALL_NS       (40.0),
    .FREE_CLOCK_NS (0.0),
    .TCK_CYCLES    (2)
  ) u_writer ();

  // Chain lengths and scan-out parities, written from the traced chain table
  scan_chain_order u_order ();

  function automatic int scan_in_pin(input int chain);
    return chain < 4 ? ADC_A_DATA + chain : ADC_B_DATA + chain - 4;
  endfunction

  function automatic logic flush_bit(input int cycle);
    return logic'((cycle % 4) >= 2);
  endfunction

  task automatic test_clocks(input logic running);
    u_writer.level[CLK] = running;
    u_writer.level[ADC_CLK] = running;
  endtask

  function automatic void strobe_static(input bit on);
    u_writer.strobed = on ? '1 : '0;
    u_writer.strobed[OUT_CLK] = 1'b0;
  endfunction

  initial begin
    string       path;
    logic [63:0] captured;
    int          longest;
    int          flush_rows;
    int          checked;

    if (!$value$plusargs("pattern=%s", path)) begin
      $display("BENCH FAIL: no +pattern=FILE");
      $finish;
    end
    if (u_order.CHAINS != CHAINS) begin
      $display("BENCH FAIL: the chain table has %0d chains, the chip %0d", u_order.CHAINS, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = u_order.LENGTHS[chain] > longest ? u_order.LENGTHS[chain] : longest;
    flush_rows = longest + TAIL_ROWS;

    u_writer.pulsed[CLK] = 1'b1;
    u_writer.pulsed[ADC_CLK] = 1'b1;
    u_writer.pulsed[TCK] = 1'b1;
    u_writer.open_file(path, $sformatf("Scan entry through the TAP and a 0011 flush of all %0d chains", CHAINS));

    // Power-up reset with the test clocks running
    u_writer.level = '0;
    u_writer.level[TMS] = 1'b1;
    u_writer.level[SPI_CS_N] = 1'b1;
    test_clocks(1'b1);
    u_writer.label("reset: rst_n and trst_n low, clk and adc_clk running");
    u_writer.row();
    strobe_static(1'b1);
    u_writer.strobed[TDO] = 1'b0;
    u_writer.idle(RESET_ROWS - 1);
    u_writer.level[RST_N] = 1'b1;
    u_writer.idle(8);

    // SCAN_MODE is set while the clocks stand
    u_writer.label("stop clk and adc_clk, release trst_n with TMS high");
    test_clocks(1'b0);
    u_writer.idle(2);
    u_writer.level[TRST_N] = 1'b1;
    u_writer.tap_clocks(1'b1, 5, 1'b1);
    u_writer.tap_clocks(1'b0, 1, 1'b1);
    u_writer.label($sformatf("IR = 0x%h", IR_SCAN_MODE));
    u_writer.tap_scan(1'b1, 4, 64'(IR_SCAN_MODE), 64'hF, 1'b1, captured);
    if (captured[3:0] !== 4'b0101)
      u_writer.fail($sformatf("the IR captured %b, expected 0101", captured[3:0]));
    // out_data turns to the chain ends at the update, and they hold unknown values until the flush
    u_writer.label("SCAN_MODE = 1");
    strobe_static(1'b0);
    u_writer.tap_scan(1'b0, 1, 64'd1, 64'd1, 1'b1, captured);
    if (captured[0] !== 1'b0)
      u_writer.fail("SCAN_MODE captured 1 before it was set");

    u_writer.label("test_en high");
    u_writer.level[TEST_EN] = 1'b1;
    u_writer.strobed[TDO] = 1'b1;
    u_writer.idle(2);

    // FLUSH
    // The strobe comes before the cycle's clock edge, so in cycle k a chain of length n shows the
    // bit that entered in cycle k - n.
    u_writer.label($sformatf("0011 flush, %0d shifts; chain c enters on its scan input and leaves on out_data[c]",
                             flush_rows));
    strobe_static(1'b0);
    u_writer.strobed[TDO] = 1'b1;
    u_writer.strobed[SPI_MISO] = 1'b1;
    test_clocks(1'b1);
    checked = 0;
    for (int cycle = 0; cycle <= flush_rows; cycle++) begin
      if (cycle == flush_rows)
        test_clocks(1'b0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        u_writer.level[scan_in_pin(chain)] = flush_bit(cycle);
        u_writer.strobed[OUT_DATA + chain] = cycle >= u_order.LENGTHS[chain];
      end
      u_writer.row();
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < u_order.LENGTHS[chain])
          continue;
        expected = flush_bit(cycle - u_order.LENGTHS[chain]) ^ u_order.OUT_PARITY[chain];
        checked++;
        if (u_writer.sampled[OUT_DATA + chain] !== expected)
          u_writer.fail($sformatf("chain %0d shows %b in flush cycle %0d, expected %b", chain,
                                  u_writer.sampled[OUT_DATA + chain], cycle, expected));
      end
    end
    $display("FIGURE flush_bits %0d", checked);

    // Leave scan mode: TAP reset, then a chip reset with the clocks running
    u_writer.label("leave: test_en low, trst_n pulse, rst_n pulse");
    strobe_static(1'b0);
    for (int chain = 0; chain < CHAINS; chain++)
      u_writer.level[scan_in_pin(chain)] = 1'b0;
    u_writer.level[TEST_EN] = 1'b0;
    u_writer.row();
    u_writer.level[TRST_N] = 1'b0;
    u_writer.strobed[TDO] = 1'b1;
    u_writer.idle(2);
    u_writer.level[RST_N] = 1'b0;
    test_clocks(1'b1);
    u_writer.row();
    strobe_static(1'b1);
    u_writer.idle(RESET_ROWS - 1);
    u_writer.level[RST_N] = 1'b1;
    u_writer.level[TRST_N] = 1'b1;
    test_clocks(1'b0);
    u_writer.idle(2);

    u_writer.close_file();
    if (u_writer.errors == 0)
      $display("BENCH PASS");
    else
      $error("the scan flush pattern failed %0d checks", u_writer.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000.0);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
