// SPI mode 0 slave, oversampled on clk, with 24-bit register frames.
module spi_slave (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic [6:0]  reg_addr,
  output logic        reg_write,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        scan_en
);

  // PIN SYNCHRONIZERS
  logic sck_sync;
  logic cs_n_sync;
  logic mosi_sync;

  synchronizer #(
    .WIDTH       (3),
    .RESET_VALUE (3'b010)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     ({spi_sck, spi_cs_n, spi_mosi}),
    .q     ({sck_sync, cs_n_sync, mosi_sync})
  );

  // EDGE DETECTION
  // The edge pulses are registered, and MOSI and CS_N are delayed to stay aligned with them.
  logic sck_q;
  logic sck_rise;
  logic sck_fall;
  logic mosi_q;
  logic cs_n_q;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      sck_q    <= 1'b0;
      sck_rise <= 1'b0;
      sck_fall <= 1'b0;
      mosi_q   <= 1'b0;
      cs_n_q   <= 1'b1;
    end else begin
      sck_q    <= sck_sync;
      sck_rise <= sck_sync & ~sck_q;
      sck_fall <= ~sck_sync & sck_q;
      mosi_q   <= mosi_sync;
      cs_n_q   <= cs_n_sync;
    end
  end

  // FRAME
  logic [4:0]  bit_count;      // rising SCK edges in this frame, held at 24
  logic [7:0]  command;        // {rw, addr}
  logic [15:0] rx_shift;
  logic        read_load;
  logic [15:0] tx_shift;
  logic        frame_done;
  logic        receive_clk;

  assign frame_done = (bit_count == 5'd24);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      bit_count <= 5'd0;
      read_load <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      read_load <= 1'b0;
      reg_write <= 1'b0;
      if (cs_n_q) begin
        bit_count <= 5'd0;
      end else if (sck_rise && !frame_done) begin
        bit_count <= bit_count + 5'd1;
        if (bit_count == 5'd7)
          read_load <= rx_shift[6];
        if (bit_count == 5'd23)
          reg_write <= ~command[7];
      end
    end
  end

  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (sck_rise),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      command  <= 8'd0;
      rx_shift <= 16'd0;
    end else if (!cs_n_q && !frame_done) begin
      rx_shift <= {rx_shift[14:0], mosi_q};
      if (bit_count == 5'd7)
        command <= {rx_shift[6:0], mosi_q};
    end
  end

  assign reg_addr  = command[6:0];
  assign reg_wdata = rx_shift;

  // MISO
  // MISO changes one clk cycle after the registered falling edge. Bit 15 follows the 8th
  // falling edge and the line returns low after the 24th.
  logic shift_out;
  logic transmit_clk;

  assign shift_out = command[7] && bit_count >= 5'd8 && !frame_done;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n)
      spi_miso <= 1'b0;
    else if (cs_n_q)
      spi_miso <= 1'b0;
    else if (!read_load && sck_fall)
      spi_miso <= shift_out & tx_shift[15];
  end

  clock_gate u_transmit_gate (
    .clk         (clk),
    .enable      (read_load | sck_fall),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  always_ff @(posedge transmit_clk or negedge rst_clk_n) begin
    if (!rst_clk_n)
      tx_shift <= 16'd0;
    else if (!cs_n_q && read_load)
      tx_shift <= reg_rdata;
    else if (!cs_n_q && shift_out)
      tx_shift <= {tx_shift[14:0], 1'b0};
  end

  // MISO ENABLE
  // The line is driven once the synchronized select has followed the pin low, and released by
  // the pin itself, so a stopped clk or a master that selects another slave at once finds it
  // free. Each input of the gate moves well before the other, so the enable cannot glitch.
  assign spi_miso_en = ~spi_cs_n & ~cs_n_q;

endmodule
