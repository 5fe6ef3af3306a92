// The chip netlist with its 45 signal pins as two vectors in tester pin order.
module chip_socket
  import tester_pins::*;
(
  input  logic [INPUTS-1:0]  drive,
  output wire  [OUTPUTS-1:0] sense
);

  cpmd_chip dut (
    .clk        (drive[CLK]),
    .rst_n      (drive[RST_N]),
    .adc_clk    (drive[ADC_CLK]),
    .adc_a_data (drive[ADC_A_DATA +: 10]),
    .adc_b_data (drive[ADC_B_DATA +: 10]),
    .out_data   (sense[OUT_DATA +: 8]),
    .out_valid  (sense[OUT_VALID]),
    .out_clk    (sense[OUT_CLK]),
    .lock       (sense[LOCK]),
    .irq        (sense[IRQ]),
    .spi_sck    (drive[SPI_SCK]),
    .spi_cs_n   (drive[SPI_CS_N]),
    .spi_mosi   (drive[SPI_MOSI]),
    .spi_miso   (sense[SPI_MISO]),
    .tck        (drive[TCK]),
    .tms        (drive[TMS]),
    .tdi        (drive[TDI]),
    .tdo        (sense[TDO]),
    .trst_n     (drive[TRST_N]),
    .test_en    (drive[TEST_EN])
  );

endmodule
