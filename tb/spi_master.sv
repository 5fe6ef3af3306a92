`timescale 1ns / 1ps

module spi_master (
  input  logic rst_n,
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // The master samples MISO 50 ns after the falling SCK edge at 10 MHz. The chip may take
  // at most five core cycles (36.4 ns) from that edge to MISO, which leaves 13.6 ns for the
  // board and the master's setup time.
  localparam int MISO_BUDGET_CYCLES = 5;

  real     half_ns;                      // SCK high and low time
  real     clk_period_ns;
  bit      monitor_on;
  realtime last_sck_fall;
  realtime last_cs_rise;
  realtime last_commit;                  // 24th rising edge of the last frame
  realtime worst_miso_delay;
  int      frames;
  bit      failed;

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    half_ns = 50.0;
    clk_period_ns = 7.2727;
    monitor_on = 1'b0;
    last_sck_fall = 0;
    last_cs_rise = 0;
    last_commit = 0;
    worst_miso_delay = 0;
    frames = 0;
    failed = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%0t)", message, $realtime);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  // MISO TIMING
  always @(negedge spi_sck)
    last_sck_fall = $realtime;

  always @(posedge spi_cs_n)
    last_cs_rise = $realtime;

  always @(spi_miso) begin
    if (monitor_on) begin
      if (rst_n !== 1'b1) begin
        if (spi_miso !== 1'b0)
          fail("spi_miso is not low while rst_n is low");
      end else if ($realtime - last_sck_fall <= MISO_BUDGET_CYCLES * clk_period_ns) begin
        if ($realtime - last_sck_fall > worst_miso_delay)
          worst_miso_delay = $realtime - last_sck_fall;
      end else if (!(spi_miso === 1'b0 && $realtime - last_cs_rise <= MISO_BUDGET_CYCLES * clk_period_ns)) begin
        fail($sformatf("spi_miso changed %.1f ns after the last falling SCK edge, over the budget of %0d core cycles",
                       $realtime - last_sck_fall, MISO_BUDGET_CYCLES));
      end
    end
  end

  // FRAMES
  // A frame of any length. A read captures MISO on the rising edges 9 to 24.
  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                       input int edges, output logic [15:0] read_data);
    logic [23:0] shift;

    shift = {read, address, read ? 16'h0000 : write_data};
    read_data = '0;
    if (spi_miso !== 1'b0 && rst_n === 1'b1)
      fail("spi_miso is not low before the frame");
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = edge_number <= 24 ? shift[24 - edge_number] : 1'b1;
      #(half_ns);
      spi_sck = 1'b1;
      if (edge_number == 24)
        last_commit = $realtime;
      if (read && edge_number >= 9 && edge_number <= 24)
        read_data[24 - edge_number] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is high at rising edge %0d, outside the data phase of a read", edge_number));
      #(half_ns);
      spi_sck = 1'b0;
    end
    #(half_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(half_ns);
    if (spi_miso !== 1'b0 && rst_n === 1'b1)
      fail("spi_miso is not low after the frame");
    frames++;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b0, address, data, 24, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame(1'b1, address, 16'h0000, 24, data);
  endtask

  task automatic expect_value(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, data, expected));
  endtask

endmodule
