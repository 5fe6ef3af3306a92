// Shifts a 0011 flush and a random flush through all eight scan chains of the chip netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int        CHAINS = 8;
  localparam real       SCAN_PERIOD_NS = 40.0;
  localparam logic [3:0] IR_SCAN_MODE = 4'h8;
  localparam int        TAIL_CYCLES = 64;   // shifts past the longest chain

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
    .spi_miso   (spi_miso),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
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

  // CHAIN LENGTHS
  int lengths [CHAINS];
  int longest;
  int errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("BENCH FAIL: no length for chain %0d (+chain%0d=N)", chain, chain);
        $error("missing chain length");
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
  end

  // TEST CLOCKS
  // clk and adc_clk run in phase, as the tester drives them in shift.
  bit clocks_on;

  initial begin
    clk = 1'b0;
    adc_clk_drive = 1'b0;
    clocks_on = 1'b0;
  end

  always begin
    wait (clocks_on);
    #(SCAN_PERIOD_NS / 2.0);
    clk = 1'b1;
    adc_clk_drive = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    clk = 1'b0;
    adc_clk_drive = 1'b0;
  end

  task automatic cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // FLUSH
  // Each chain's output after shift edge k shows the bit that entered before edge k - length + 1.
  // Outputs are strobed and inputs changed at the falling edge, half a period from either clock edge.
  task automatic flush(input string name, input bit random_bits);
    logic history [CHAINS][$];
    int   mismatches [CHAINS];
    int   first_bad [CHAINS];
    int   total;

    total = longest + TAIL_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain] = {};
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        bit_in = random_bits ? logic'($urandom_range(1)) : logic'((cycle % 4) >= 2);
        scan_in[chain] = bit_in;
        history[chain].push_back(bit_in);
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - lengths[chain] + 1;
        if (source >= 0 && out_data[chain] !== history[chain][source]) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = cycle;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        $display("BENCH FAIL: %s flush, chain %0d (length %0d): %0d of %0d bits wrong, first after shift %0d",
                 name, chain, lengths[chain], mismatches[chain], total - lengths[chain] + 1, first_bad[chain] + 1);
        errors++;
      end else begin
        $display("%s flush, chain %0d: %0d bits through %0d flops", name, chain, total - lengths[chain] + 1,
                 lengths[chain]);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] captured;
    int          seed;

    errors = 0;
    rst_n = 1'b0;
    test_en = 1'b0;
    scan_in = '0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    #1;

    // Power-up reset with the clocks running, then stop them
    u_tap.assert_trst();
    clocks_on = 1'b1;
    cycles(8);
    rst_n = 1'b1;
    cycles(8);
    clocks_on = 1'b0;
    #(SCAN_PERIOD_NS);

    // SCAN_MODE through the TAP while the clocks stand
    u_tap.release_trst();
    u_tap.load_ir(IR_SCAN_MODE);
    u_tap.shift_dr(1, 64'd1, captured);
    #(SCAN_PERIOD_NS);

    test_en = 1'b1;
    #(SCAN_PERIOD_NS);
    clocks_on = 1'b1;
    flush("0011", 1'b0);
    flush("random", 1'b1);
    clocks_on = 1'b0;

    if (errors == 0 && !u_tap.failed)
      $display("BENCH PASS");
    else
      $error("scan shift failed on %0d chain runs", errors);
    $finish;
  end

  // WATCHDOG
  // Twice the two flushes, and 100 us for the reset and the TAP.
  initial begin
    #1;
    #(2.0 * 2.0 * (longest + TAIL_CYCLES) * SCAN_PERIOD_NS + 100000.0);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
