// Pin order of the tester benches and the pattern files' default column order.
package tester_pins;

  localparam int INPUTS = 31;
  localparam int OUTPUTS = 14;

  // INPUT INDICES
  localparam int RST_N = 0;
  localparam int TRST_N = 1;
  localparam int TCK = 2;
  localparam int TMS = 3;
  localparam int TDI = 4;
  localparam int TEST_EN = 5;
  localparam int CLK = 6;
  localparam int ADC_CLK = 7;
  localparam int SPI_SCK = 8;
  localparam int SPI_CS_N = 9;
  localparam int SPI_MOSI = 10;
  localparam int ADC_A_DATA = 11;   // bits 0 to 9
  localparam int ADC_B_DATA = 21;   // bits 0 to 9

  // OUTPUT INDICES
  localparam int TDO = 0;
  localparam int OUT_DATA = 1;      // bits 0 to 7
  localparam int OUT_VALID = 9;
  localparam int OUT_CLK = 10;
  localparam int LOCK = 11;
  localparam int IRQ = 12;
  localparam int SPI_MISO = 13;

  function automatic string input_name(input int index);
    if (index >= ADC_B_DATA)
      return $sformatf("adc_b_data[%0d]", index - ADC_B_DATA);
    if (index >= ADC_A_DATA)
      return $sformatf("adc_a_data[%0d]", index - ADC_A_DATA);
    case (index)
      RST_N:    return "rst_n";
      TRST_N:   return "trst_n";
      TCK:      return "tck";
      TMS:      return "tms";
      TDI:      return "tdi";
      TEST_EN:  return "test_en";
      CLK:      return "clk";
      ADC_CLK:  return "adc_clk";
      SPI_SCK:  return "spi_sck";
      SPI_CS_N: return "spi_cs_n";
      default:  return "spi_mosi";
    endcase
  endfunction

  function automatic string output_name(input int index);
    if (index >= OUT_DATA && index < OUT_DATA + 8)
      return $sformatf("out_data[%0d]", index - OUT_DATA);
    case (index)
      TDO:       return "tdo";
      OUT_VALID: return "out_valid";
      OUT_CLK:   return "out_clk";
      LOCK:      return "lock";
      IRQ:       return "irq";
      default:   return "spi_miso";
    endcase
  endfunction

endpackage
