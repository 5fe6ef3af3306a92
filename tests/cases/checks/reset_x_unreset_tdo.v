// Stands in for the chip with tdo driven by a register that no reset reaches.
module cpmd_chip (adc_clk, clk, irq, lock, out_clk, out_valid, rst_n, spi_cs_n, spi_miso, spi_mosi, spi_sck, tck,
  tdi, tdo, test_en, tms, trst_n, adc_a_data, adc_b_data, out_data);
 input adc_clk;
 input clk;
 output irq;
 output lock;
 output out_clk;
 output out_valid;
 input rst_n;
 input spi_cs_n;
 output spi_miso;
 input spi_mosi;
 input spi_sck;
 input tck;
 input tdi;
 output tdo;
 input test_en;
 input tms;
 input trst_n;
 input [9:0] adc_a_data;
 input [9:0] adc_b_data;
 output [7:0] out_data;

 wire high;
 wire low;

 sg13g2_tiehi u_high (.L_HI(high));
 sg13g2_tielo u_low (.L_LO(low));
 sg13g2_dfrbpq_1 u_tdo_q (.CLK(tck), .D(tdo), .RESET_B(high), .Q(tdo));
 assign irq = low;
 assign lock = low;
 assign out_clk = low;
 assign out_valid = low;
 assign spi_miso = low;
 assign out_data = {8{low}};
endmodule
