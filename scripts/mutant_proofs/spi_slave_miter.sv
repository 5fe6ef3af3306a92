// Original and mutated SPI slave side by side, with SCK held to its minimum high and low times.
module spi_slave_miter (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic [15:0] reg_rdata
);

  // DESIGNS
  // Scan shift replaces every register through chains that the RTL does not contain, so both
  // copies run with scan_en low.
  logic [1:0]       spi_miso;
  logic [1:0]       spi_miso_en;
  logic [1:0][6:0]  reg_addr;
  logic [1:0]       reg_write;
  logic [1:0][15:0] reg_wdata;

  spi_slave gold (
    .clk         (clk),
    .rst_clk_n   (rst_clk_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso[0]),
    .spi_miso_en (spi_miso_en[0]),
    .reg_addr    (reg_addr[0]),
    .reg_write   (reg_write[0]),
    .reg_wdata   (reg_wdata[0]),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0)
  );

  spi_slave_mutant mutant (
    .clk         (clk),
    .rst_clk_n   (rst_clk_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso[1]),
    .spi_miso_en (spi_miso_en[1]),
    .reg_addr    (reg_addr[1]),
    .reg_write   (reg_write[1]),
    .reg_wdata   (reg_wdata[1]),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0)
  );

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_clk_n);

  // SCK LEVEL TIMES
  // SCK stays high and low for at least three core periods. A sample taken at either edge
  // of a level may go either way, so each level is seen in at least two samples.
  logic       sck_previous;
  logic [1:0] sck_samples;               // samples of the present level, held at 3

  always_ff @(posedge clk) begin
    sck_previous <= spi_sck;
    if (!started || spi_sck != sck_previous)
      sck_samples <= 2'd1;
    else if (sck_samples != 2'd3)
      sck_samples <= sck_samples + 2'd1;
  end

  always_comb
    if (started && spi_sck != sck_previous)
      assume (sck_samples >= 2'd2);

  // OUTPUTS
  // The engine finds its own invariant, so the outputs alone are compared.
  always_comb begin
    assert (spi_miso[1] == spi_miso[0]);
    assert (spi_miso_en[1] == spi_miso_en[0]);
    assert (reg_addr[1] == reg_addr[0]);
    assert (reg_write[1] == reg_write[0]);
    assert (reg_wdata[1] == reg_wdata[0]);
  end

endmodule
