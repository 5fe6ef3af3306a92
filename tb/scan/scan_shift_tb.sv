// Loads known patterns into all eight scan chains of the chip netlist and checks every cell by name.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int        CHAINS = 8;
  localparam int        LOADS = 3;
  localparam real       SCAN_PERIOD_NS = 40.0;
  localparam logic [3:0] IR_SCAN_MODE = 4'h8;

  // PINS
  logic       clk;
  logic       adc_clk_drive;
  logic       rst_n;
  logic       test_en;
  logic [CHAINS-1:0] scan_in;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire  [9:0] adc_a_data;
  wire  [9:0] adc_b_data;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        out_clk;
  wire        lock;
  wire        irq;
  wire        spi_miso;
  wire        tck;
  wire        tms;
  wire        tdi;
  wire        tdo;
  wire        trst_n;
  wire        spi_miso_pad;
  wire        tdo_pad;

  assign adc_a_data = {6'd0, scan_in[3:0]};
  assign adc_b_data = {6'd0, scan_in[7:4]};

  cpmd_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk_drive),
    .adc_a_data (adc_a_data),
    .adc_b_data (adc_b_data),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_clk    (out_clk),
    .lock       (lock),
    .irq        (irq),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso_pad),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo_pad),
    .trst_n     (trst_n),
    .test_en    (test_en)
  );

  tap_master u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // RELEASED LINES
  // Both lines are pulled up as on the board. The pads are checked on their own nets, ahead of
  // the pull-up, because a pulled line reads 1 whether the pad is released or drives a 1. The
  // TAP driver reads and probes the pulled tdo itself, so only spi_miso is checked on its line
  // too. The tester holds spi_cs_n high over the whole run, and tdo must be released whenever
  // the TAP is not shifting.
  assign spi_miso = spi_miso_pad;
  assign tdo = tdo_pad;
  pullup (spi_miso);
  pullup (tdo);

  bit     miso_checked;
  bit     tdo_checked;
  longint line_samples;

  function automatic void released_fail(input string message);
    $display("BENCH FAIL: %s at %.1f ns", message, $realtime);
    $error("released lines");
    $finish;
  endfunction

  always @(spi_miso_pad or tdo_pad or spi_miso or posedge clk or negedge tck or miso_checked or tdo_checked) begin
    if (miso_checked && spi_miso_pad !== 1'bz)
      released_fail($sformatf("spi_miso pad %b, where it must be released", spi_miso_pad));
    if (miso_checked && spi_miso !== 1'b1)
      released_fail($sformatf("spi_miso line %b, where the pull-up must hold it high", spi_miso));
    if (tdo_checked && tdo_pad !== 1'bz)
      released_fail($sformatf("tdo pad %b, where the TAP is not shifting", tdo_pad));
    if (miso_checked || tdo_checked)
      line_samples++;
  end

  // Chain order, lengths and parities, written from the traced chain table
  scan_chain_order u_order ();

  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = u_order.LENGTHS[chain] > longest ? u_order.LENGTHS[chain] : longest;
  end

  // TEST CLOCKS
  // clk and adc_clk run in phase, as the tester drives them in shift. The pulses keep a fixed grid
  // and clocks_on is sampled at each rising edge, so clearing it at a falling edge stops the clocks
  // before the next pulse.
  bit clocks_on;

  initial begin
    clk = 1'b0;
    adc_clk_drive = 1'b0;
    clocks_on = 1'b0;
  end

  always begin
    #(SCAN_PERIOD_NS / 2.0);
    if (clocks_on) begin
      clk = 1'b1;
      adc_clk_drive = 1'b1;
    end
    #(SCAN_PERIOD_NS / 2.0);
    clk = 1'b0;
    adc_clk_drive = 1'b0;
  end

  task automatic cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // SHIFT RECORD
  // history[chain][i] is the bit driven on the chain's scan input before shift edge i + 1.
  logic  history [CHAINS][$];
  int    edges;
  string load_name;
  int    out_checked [CHAINS];
  int    out_errors [CHAINS];
  int    cells_checked;
  int    cell_errors;

  function automatic logic load_bit(input int load, input int chain, input int position);
    case (load)
      0:       return logic'(((position + chain) % 4) >= 2);
      1:       return logic'(((position + chain + 1) % 4) >= 2);
      default: return logic'($urandom_range(1));
    endcase
  endfunction

  // Called by the written checks for every flop and lockup latch
  function automatic void check_cell(input int chain, input int position, input bit parity, input logic value,
                                     input string name);
    logic expected;
    expected = history[chain][edges - 1 - position] ^ parity;
    cells_checked++;
    if (value !== expected) begin
      cell_errors++;
      if (cell_errors <= 10)
        $display("BENCH FAIL: after the %s load, chain %0d, bit %0d (%s) holds %b, expected %b", load_name, chain,
                 position, name, value, expected);
    end
  endfunction

  // Inputs change and outputs are strobed at the falling edge, half a period from either clock edge.
  // A chain's output after shift edge k shows the bit that entered before edge k - length + 1.
  task automatic shift(input int load);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        bit_in = load < LOADS ? load_bit(load, chain, longest - 1 - cycle) : logic'((cycle % 4) >= 2);
        scan_in[chain] = bit_in;
        history[chain].push_back(bit_in);
      end
      @(negedge clk);
      edges++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   source;
        logic expected;
        source = edges - u_order.LENGTHS[chain];
        if (source < 0)
          continue;
        expected = history[chain][source] ^ u_order.OUT_PARITY[chain];
        out_checked[chain]++;
        if (out_data[chain] !== expected) begin
          out_errors[chain]++;
          if (out_errors[chain] <= 3)
            $display("BENCH FAIL: chain %0d scan-out after shift edge %0d is %b, expected %b", chain, edges,
                     out_data[chain], expected);
        end
      end
    end
  endtask

  // The clocks stand low, so every lockup latch is open and shows the flop before it.
  task automatic check_load(input int load);
    int checked_before;
    clocks_on = 1'b0;
    #(SCAN_PERIOD_NS);
    load_name = load == 0 ? "first" : load == 1 ? "second" : "random";
    checked_before = cells_checked;
    u_order.check_cells();
    if (cells_checked - checked_before != u_order.CELLS)
      $display("BENCH FAIL: %0d cells checked after the %s load, the chain table has %0d", cells_checked - checked_before,
               load_name, u_order.CELLS);
    $display("%s load: %0d cells checked by name", load_name, cells_checked - checked_before);
    clocks_on = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] captured;
    int          seed;
    int          errors;

    rst_n = 1'b0;
    test_en = 1'b0;
    scan_in = '0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    edges = 0;
    miso_checked = 1'b0;
    tdo_checked = 1'b0;
    line_samples = 0;
    cells_checked = 0;
    cell_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain] = {};
      out_checked[chain] = 0;
      out_errors[chain] = 0;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    #1;
    if (u_order.CHAINS != CHAINS) begin
      $display("BENCH FAIL: the chain table has %0d chains, the chip %0d", u_order.CHAINS, CHAINS);
      $error("chain count");
      $finish;
    end

    // Power-up reset with the clocks running, then stop them
    // The lines are checked from before the first clk and TCK edges, ahead of the TAP driver.
    u_tap.assert_trst();
    #(SCAN_PERIOD_NS / 4.0);
    miso_checked = 1'b1;
    tdo_checked = 1'b1;
    clocks_on = 1'b1;
    cycles(8);
    rst_n = 1'b1;
    cycles(8);
    clocks_on = 1'b0;
    #(SCAN_PERIOD_NS);

    // SCAN_MODE through the TAP while the clocks stand
    // The TAP driver checks tdo in every state it passes.
    tdo_checked = 1'b0;
    u_tap.release_trst();
    u_tap.load_ir(IR_SCAN_MODE);
    u_tap.shift_dr(1, 64'd1, captured);
    #(SCAN_PERIOD_NS);
    tdo_checked = 1'b1;

    test_en = 1'b1;
    #(SCAN_PERIOD_NS);
    clocks_on = 1'b1;
    for (int load = 0; load < LOADS; load++) begin
      shift(load);
      check_load(load);
    end
    shift(LOADS);
    clocks_on = 1'b0;

    errors = cell_errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d from %s: %0d scan-out bits checked through %0d flops, %0d wrong", chain,
               u_order.SCAN_INS[chain], out_checked[chain], u_order.LENGTHS[chain], out_errors[chain]);
      errors += out_errors[chain];
      if (out_checked[chain] < LOADS * u_order.LENGTHS[chain])
        errors++;
    end
    $display("%0d cell checks by name, %0d wrong", cells_checked, cell_errors);
    $display("released lines checked at %0d sample points", line_samples);

    if (errors == 0 && !u_tap.failed)
      $display("BENCH PASS");
    else
      $error("scan shift failed: %0d cells and scan-out bits wrong", errors);
    $finish;
  end

  // WATCHDOG
  // The four shifts, and 100 us for the reset and the TAP.
  initial begin
    #1;
    #(2.0 * (LOADS + 1) * longest * SCAN_PERIOD_NS + 100000.0);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
