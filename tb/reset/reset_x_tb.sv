// Starts the chip from unknown state and checks that every control output is 0 or 1, or released, after reset.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 7.2727;
  localparam real ADC_PERIOD_NS = 90.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real RESET_NS = 1000.0;     // every clock gets several edges with both resets low
  localparam int  CHECK_CYCLES = 4000;   // core cycles watched after the release

  // PINS
  logic       clk;
  logic       adc_clk;
  logic       tck;
  logic       rst_n;
  logic       trst_n;
  logic       test_en;
  logic       tms;
  logic       tdi;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic [9:0] adc_a_data;
  logic [9:0] adc_b_data;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        out_clk;
  wire        lock;
  wire        irq;
  wire        spi_miso;
  wire        tdo;
  wire        spi_miso_pad;
  wire        tdo_pad;

  // RELEASED LINES
  // Both lines are pulled up as on the board, so a released pad is not an unknown. The pads are
  // also sampled on their own nets, ahead of the pull-up, because a pulled line reads 1 whether
  // the pad is released or drives a 1.
  assign spi_miso = spi_miso_pad;
  assign tdo = tdo_pad;
  pullup (spi_miso);
  pullup (tdo);

  cpmd_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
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

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    adc_clk = 1'b0;
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 14;

  wire [CONTROLS-1:0] controls = {out_data, out_valid, out_clk, lock, irq, spi_miso, tdo};
  string names [CONTROLS] = '{"out_data[7]", "out_data[6]", "out_data[5]", "out_data[4]", "out_data[3]",
                              "out_data[2]", "out_data[1]", "out_data[0]", "out_valid", "out_clk", "lock",
                              "irq", "spi_miso", "tdo"};
  bit      watching;
  int      unknown [CONTROLS];
  realtime first_unknown [CONTROLS];

  localparam int RELEASED = 2;

  wire [RELEASED-1:0] pads = {spi_miso_pad, tdo_pad};
  string   pad_names [RELEASED] = '{"spi_miso", "tdo"};
  int      driven [RELEASED];
  realtime first_driven [RELEASED];

  task automatic note(input realtime when);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[CONTROLS - 1 - index])) begin
        if (unknown[index] == 0)
          first_unknown[index] = when;
        unknown[index]++;
      end
    end
    for (int index = 0; index < RELEASED; index++) begin
      if (pads[RELEASED - 1 - index] === 1'b0 || pads[RELEASED - 1 - index] === 1'b1) begin
        if (driven[index] == 0)
          first_driven[index] = when;
        driven[index]++;
      end
    end
  endtask

  // Every edge of every clock, and every change of an output, is a sample point.
  always @(controls or pads or posedge clk or negedge clk or posedge tck or negedge tck or adc_clk)
    if (watching)
      note($realtime);

  // SEQUENCE
  initial begin
    int failures;

    watching = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    test_en = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    adc_a_data = '0;
    adc_b_data = '0;
    for (int index = 0; index < CONTROLS; index++)
      unknown[index] = 0;
    for (int index = 0; index < RELEASED; index++)
      driven[index] = 0;

    #(RESET_NS);
    watching = 1'b1;
    #(RESET_NS);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    watching = 1'b0;

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] > 0) begin
        $display("BENCH FAIL: %s unknown at %0d sample points, first at %.1f ns", names[index], unknown[index],
                 first_unknown[index]);
        failures++;
      end
    end
    for (int index = 0; index < RELEASED; index++) begin
      if (driven[index] > 0) begin
        $display("BENCH FAIL: %s driven at %0d sample points, where it must be released, first at %.1f ns",
                 pad_names[index], driven[index], first_driven[index]);
        failures++;
      end
    end
    $display("outputs at the end: out_data %b out_valid %b out_clk %b lock %b irq %b spi_miso %b tdo %b",
             out_data, out_valid, out_clk, lock, irq, spi_miso_pad, tdo_pad);
    $display("pulled-up lines at the end: spi_miso %b tdo %b", spi_miso, tdo);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $error("%0d control outputs unknown or not released after reset", failures);
    $finish;
  end

endmodule
