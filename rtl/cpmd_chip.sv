// Chip top: pad ring around the core.
module cpmd_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        adc_clk,
  input  wire  [9:0] adc_a_data,
  input  wire  [9:0] adc_b_data,
  output wire  [7:0] out_data,
  output wire        out_valid,
  output wire        out_clk,
  output wire        lock,
  output wire        irq,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  input  wire        trst_n,
  output wire        tdo,
  input  wire        test_en
);

  // PAD TO CORE NETS
  logic       clk_core;
  logic       rst_n_core;
  logic       adc_clk_core;
  logic [9:0] adc_a_data_core;
  logic [9:0] adc_b_data_core;
  logic [7:0] out_data_core;
  logic       out_valid_core;
  logic       out_clk_core;
  logic       lock_core;
  logic       irq_core;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       spi_miso_en_core;
  logic       tck_core;
  logic       tms_core;
  logic       tdi_core;
  logic       trst_n_core;
  logic       tdo_core;
  logic       tdo_en_core;
  logic       test_en_core;

  // The pads' supply pins are joined by the floorplan's global connections. The kit models
  // the pad pin as inout, which the simulator would read as a second driver of each input.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // INPUT PADS
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_core));
  sg13g2_IOPadIn u_pad_adc_a_data_0 (.pad(adc_a_data[0]), .p2c(adc_a_data_core[0]));
  sg13g2_IOPadIn u_pad_adc_a_data_1 (.pad(adc_a_data[1]), .p2c(adc_a_data_core[1]));
  sg13g2_IOPadIn u_pad_adc_a_data_2 (.pad(adc_a_data[2]), .p2c(adc_a_data_core[2]));
  sg13g2_IOPadIn u_pad_adc_a_data_3 (.pad(adc_a_data[3]), .p2c(adc_a_data_core[3]));
  sg13g2_IOPadIn u_pad_adc_a_data_4 (.pad(adc_a_data[4]), .p2c(adc_a_data_core[4]));
  sg13g2_IOPadIn u_pad_adc_a_data_5 (.pad(adc_a_data[5]), .p2c(adc_a_data_core[5]));
  sg13g2_IOPadIn u_pad_adc_a_data_6 (.pad(adc_a_data[6]), .p2c(adc_a_data_core[6]));
  sg13g2_IOPadIn u_pad_adc_a_data_7 (.pad(adc_a_data[7]), .p2c(adc_a_data_core[7]));
  sg13g2_IOPadIn u_pad_adc_a_data_8 (.pad(adc_a_data[8]), .p2c(adc_a_data_core[8]));
  sg13g2_IOPadIn u_pad_adc_a_data_9 (.pad(adc_a_data[9]), .p2c(adc_a_data_core[9]));
  sg13g2_IOPadIn u_pad_adc_b_data_0 (.pad(adc_b_data[0]), .p2c(adc_b_data_core[0]));
  sg13g2_IOPadIn u_pad_adc_b_data_1 (.pad(adc_b_data[1]), .p2c(adc_b_data_core[1]));
  sg13g2_IOPadIn u_pad_adc_b_data_2 (.pad(adc_b_data[2]), .p2c(adc_b_data_core[2]));
  sg13g2_IOPadIn u_pad_adc_b_data_3 (.pad(adc_b_data[3]), .p2c(adc_b_data_core[3]));
  sg13g2_IOPadIn u_pad_adc_b_data_4 (.pad(adc_b_data[4]), .p2c(adc_b_data_core[4]));
  sg13g2_IOPadIn u_pad_adc_b_data_5 (.pad(adc_b_data[5]), .p2c(adc_b_data_core[5]));
  sg13g2_IOPadIn u_pad_adc_b_data_6 (.pad(adc_b_data[6]), .p2c(adc_b_data_core[6]));
  sg13g2_IOPadIn u_pad_adc_b_data_7 (.pad(adc_b_data[7]), .p2c(adc_b_data_core[7]));
  sg13g2_IOPadIn u_pad_adc_b_data_8 (.pad(adc_b_data[8]), .p2c(adc_b_data_core[8]));
  sg13g2_IOPadIn u_pad_adc_b_data_9 (.pad(adc_b_data[9]), .p2c(adc_b_data_core[9]));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadIn u_pad_test_en (.pad(test_en), .p2c(test_en_core));

  // OUTPUT PADS
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_core));
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut16mA u_pad_lock (.pad(lock), .c2p(lock_core));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));

  // THREE-STATE OUTPUT PADS
  // Other devices share the SPI data line and the TAP's data output, so both are released
  // while this chip is not selected or not shifting.
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core), .c2p_en(spi_miso_en_core));
  sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_en_core));

  // SUPPLY AND CORNER CELLS
  // Nothing in the netlist reads these cells, so they are kept through synthesis.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  // CORE
  cpmd_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .adc_clk    (adc_clk_core),
    .adc_a_data (adc_a_data_core),
    .adc_b_data (adc_b_data_core),
    .out_data   (out_data_core),
    .out_valid  (out_valid_core),
    .out_clk    (out_clk_core),
    .lock       (lock_core),
    .irq        (irq_core),
    .spi_sck    (spi_sck_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .spi_miso_en (spi_miso_en_core),
    .tck        (tck_core),
    .tms        (tms_core),
    .tdi        (tdi_core),
    .trst_n     (trst_n_core),
    .tdo        (tdo_core),
    .tdo_en     (tdo_en_core),
    .test_en    (test_en_core)
  );

endmodule
