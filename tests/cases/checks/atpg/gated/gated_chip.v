// A small chip behind the real pin list for the test generator's own cases: one clock gate over four flops, one
// clock buffer that also clocks a register off the chains, and one group of spare cells.
module cpmd_chip (clk, rst_n, adc_clk, adc_a_data, adc_b_data, out_data, out_valid, out_clk, lock, irq, spi_sck,
  spi_cs_n, spi_mosi, spi_miso, tck, tms, tdi, tdo, trst_n, test_en);
  input clk;
  input rst_n;
  input adc_clk;
  input [9:0] adc_a_data;
  input [9:0] adc_b_data;
  output [7:0] out_data;
  output out_valid;
  output out_clk;
  output lock;
  output irq;
  input spi_sck;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input trst_n;
  input test_en;

  wire clk_in, rst_n_in, adc_clk_in, tck_in, tdi_in, trst_n_in, test_en_in, adc_a_data_0_in, adc_a_data_1_in;
  wire adc_a_data_4_in, test_mode, scan_en, clk_root, clk_leaf_a, clk_leaf_b, window_en, window_clk, window_clk_leaf;
  wire e0, e1, d0, d1, w0, w1, w2, w3, a0, b0, hold, hold_n, e0_next, d1_next, w0_next, w2_next, a0_next;
  wire scan_out_0, scan_out_1, low, spare_0_low, spare_0_high, spare_0_nand_out, spare_0_inv_out, spare_0_q, spare_0_q_n;

  // PADS
  sg13g2_IOPadIn u_pad_clk (.p2c(clk_in), .pad(clk));
  sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_n_in), .pad(rst_n));
  sg13g2_IOPadIn u_pad_adc_clk (.p2c(adc_clk_in), .pad(adc_clk));
  sg13g2_IOPadIn u_pad_adc_a_data_0 (.p2c(adc_a_data_0_in), .pad(adc_a_data[0]));
  sg13g2_IOPadIn u_pad_adc_a_data_1 (.p2c(adc_a_data_1_in), .pad(adc_a_data[1]));
  sg13g2_IOPadIn u_pad_adc_a_data_2 (.p2c(adc_a_data_2_in), .pad(adc_a_data[2]));
  sg13g2_IOPadIn u_pad_adc_a_data_3 (.p2c(adc_a_data_3_in), .pad(adc_a_data[3]));
  sg13g2_IOPadIn u_pad_adc_a_data_4 (.p2c(adc_a_data_4_in), .pad(adc_a_data[4]));
  sg13g2_IOPadIn u_pad_adc_a_data_5 (.p2c(adc_a_data_5_in), .pad(adc_a_data[5]));
  sg13g2_IOPadIn u_pad_adc_a_data_6 (.p2c(adc_a_data_6_in), .pad(adc_a_data[6]));
  sg13g2_IOPadIn u_pad_adc_a_data_7 (.p2c(adc_a_data_7_in), .pad(adc_a_data[7]));
  sg13g2_IOPadIn u_pad_adc_a_data_8 (.p2c(adc_a_data_8_in), .pad(adc_a_data[8]));
  sg13g2_IOPadIn u_pad_adc_a_data_9 (.p2c(adc_a_data_9_in), .pad(adc_a_data[9]));
  sg13g2_IOPadIn u_pad_adc_b_data_0 (.p2c(adc_b_data_0_in), .pad(adc_b_data[0]));
  sg13g2_IOPadIn u_pad_adc_b_data_1 (.p2c(adc_b_data_1_in), .pad(adc_b_data[1]));
  sg13g2_IOPadIn u_pad_adc_b_data_2 (.p2c(adc_b_data_2_in), .pad(adc_b_data[2]));
  sg13g2_IOPadIn u_pad_adc_b_data_3 (.p2c(adc_b_data_3_in), .pad(adc_b_data[3]));
  sg13g2_IOPadIn u_pad_adc_b_data_4 (.p2c(adc_b_data_4_in), .pad(adc_b_data[4]));
  sg13g2_IOPadIn u_pad_adc_b_data_5 (.p2c(adc_b_data_5_in), .pad(adc_b_data[5]));
  sg13g2_IOPadIn u_pad_adc_b_data_6 (.p2c(adc_b_data_6_in), .pad(adc_b_data[6]));
  sg13g2_IOPadIn u_pad_adc_b_data_7 (.p2c(adc_b_data_7_in), .pad(adc_b_data[7]));
  sg13g2_IOPadIn u_pad_adc_b_data_8 (.p2c(adc_b_data_8_in), .pad(adc_b_data[8]));
  sg13g2_IOPadIn u_pad_adc_b_data_9 (.p2c(adc_b_data_9_in), .pad(adc_b_data[9]));
  sg13g2_IOPadIn u_pad_spi_sck (.p2c(spi_sck_in), .pad(spi_sck));
  sg13g2_IOPadIn u_pad_spi_cs_n (.p2c(spi_cs_n_in), .pad(spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.p2c(spi_mosi_in), .pad(spi_mosi));
  sg13g2_IOPadIn u_pad_tck (.p2c(tck_in), .pad(tck));
  sg13g2_IOPadIn u_pad_tms (.p2c(tms_in), .pad(tms));
  sg13g2_IOPadIn u_pad_tdi (.p2c(tdi_in), .pad(tdi));
  sg13g2_IOPadIn u_pad_trst_n (.p2c(trst_n_in), .pad(trst_n));
  sg13g2_IOPadIn u_pad_test_en (.p2c(test_en_in), .pad(test_en));
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.c2p(scan_out_0), .pad(out_data[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.c2p(scan_out_1), .pad(out_data[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.c2p(low), .pad(out_data[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.c2p(low), .pad(out_data[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.c2p(low), .pad(out_data[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.c2p(low), .pad(out_data[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.c2p(low), .pad(out_data[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.c2p(low), .pad(out_data[7]));
  sg13g2_IOPadOut16mA u_pad_out_valid (.c2p(a0), .pad(out_valid));
  sg13g2_IOPadOut16mA u_pad_out_clk (.c2p(low), .pad(out_clk));
  sg13g2_IOPadOut16mA u_pad_lock (.c2p(w3), .pad(lock));
  sg13g2_IOPadOut16mA u_pad_irq (.c2p(low), .pad(irq));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.c2p(low), .c2p_en(low), .pad(spi_miso));
  sg13g2_IOPadTriOut16mA u_pad_tdo (.c2p(low), .c2p_en(low), .pad(tdo));
  sg13g2_tielo u_tie_low (.L_LO(low));

  // TEST CONTROL
  // test_mode stands for the TAP's test-mode register: scan entry sets it from tdi with one tck pulse.
  sg13g2_dfrbpq_1 u_test_mode_reg (.Q(test_mode), .CLK(tck_in), .D(tdi_in), .RESET_B(trst_n_in));
  sg13g2_and2_1 u_scan_enable (.X(scan_en), .A(test_en_in), .B(test_mode));

  // CLOCK TREE
  sg13g2_buf_4 u_clk_root (.X(clk_root), .A(clk_in));
  sg13g2_buf_2 u_clk_leaf_a (.X(clk_leaf_a), .A(clk_root));
  sg13g2_buf_2 u_clk_leaf_b (.X(clk_leaf_b), .A(clk_root));
  sg13g2_slgcp_1 u_window_gate (.GCLK(window_clk), .CLK(clk_root), .GATE(window_en), .SCE(scan_en));
  sg13g2_buf_2 u_window_clk_leaf (.X(window_clk_leaf), .A(window_clk));

  // WINDOW ENABLE
  sg13g2_and2_1 u_window_enable (.X(window_en), .A(e0), .B(e1));

  // CHAIN 0: e0 d0 w0 w1 b0
  sg13g2_inv_1 u_e0_next (.Y(e0_next), .A(e0));
  sg13g2_sdfrbpq_1 u_e0_reg (.Q(e0), .CLK(clk_leaf_a), .D(e0_next), .RESET_B(rst_n_in), .SCD(adc_a_data_0_in),
    .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_d0_reg (.Q(d0), .CLK(clk_leaf_a), .D(d1), .RESET_B(rst_n_in), .SCD(e0), .SCE(scan_en));
  sg13g2_xor2_1 u_window_xor (.X(w0_next), .A(d0), .B(d1));
  sg13g2_sdfrbpq_1 u_w0_reg (.Q(w0), .CLK(window_clk_leaf), .D(w0_next), .RESET_B(rst_n_in), .SCD(d0),
    .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_w1_reg (.Q(w1), .CLK(window_clk_leaf), .D(w0), .RESET_B(rst_n_in), .SCD(w0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_b0_reg (.Q(b0), .CLK(clk_leaf_b), .D(a0), .RESET_B(rst_n_in), .SCD(w1), .SCE(scan_en));
  sg13g2_and2_1 u_scan_out_0 (.X(scan_out_0), .A(b0), .B(hold_n));

  // HOLD REGISTER
  // Off the chains, on the same clock buffer as b0, and cleared by rst_n; it keeps its value and
  // opens chain 0's output while it holds 0.
  sg13g2_dfrbp_1 u_hold_reg (.Q(hold), .Q_N(hold_n), .CLK(clk_leaf_b), .D(hold), .RESET_B(rst_n_in));

  // CHAIN 1: e1 d1 w2 w3 a0
  sg13g2_sdfrbpq_1 u_e1_reg (.Q(e1), .CLK(clk_leaf_a), .D(e0), .RESET_B(rst_n_in), .SCD(adc_a_data_1_in),
    .SCE(scan_en));
  sg13g2_xor2_1 u_d1_next (.X(d1_next), .A(d0), .B(adc_a_data_4_in));
  sg13g2_sdfrbpq_1 u_d1_reg (.Q(d1), .CLK(clk_leaf_a), .D(d1_next), .RESET_B(rst_n_in), .SCD(e1), .SCE(scan_en));
  sg13g2_nand2_1 u_window_nand (.Y(w2_next), .A(w1), .B(d1));
  sg13g2_sdfrbpq_1 u_w2_reg (.Q(w2), .CLK(window_clk_leaf), .D(w2_next), .RESET_B(rst_n_in), .SCD(d1),
    .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_w3_reg (.Q(w3), .CLK(window_clk_leaf), .D(w2), .RESET_B(rst_n_in), .SCD(w2), .SCE(scan_en));
  sg13g2_or2_1 u_a0_next (.X(a0_next), .A(w3), .B(e1));
  sg13g2_sdfrbpq_1 u_a0_reg (.Q(a0), .CLK(clk_leaf_a), .D(a0_next), .RESET_B(rst_n_in), .SCD(w3), .SCE(scan_en));
  sg13g2_buf_1 u_scan_out_1 (.X(scan_out_1), .A(a0));

  // SPARE CELLS
  sg13g2_tielo spare_0_tielo (.L_LO(spare_0_low));
  sg13g2_tiehi spare_0_tiehi (.L_HI(spare_0_high));
  sg13g2_nand2_1 spare_0_nand2 (.Y(spare_0_nand_out), .A(spare_0_low), .B(spare_0_low));
  sg13g2_inv_1 spare_0_inv (.Y(spare_0_inv_out), .A(spare_0_low));
  sg13g2_dfrbp_1 spare_0_dfrbp (.Q(spare_0_q), .Q_N(spare_0_q_n), .CLK(spare_0_low), .D(spare_0_low),
    .RESET_B(spare_0_high));
endmodule
