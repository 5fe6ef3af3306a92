// MBIST collar at one SRAM: command pipeline, read comparator and sticky pass flag.
module mbist_collar #(
  parameter int PORTS = 1
) (
  input  logic                  clk,
  input  logic                  bist_en,
  input  logic [13:0]           bist_cmd,    // {clear, port, men, wen, ren, data, addr[7:0]}
  output logic                  sram_bist_en,
  output logic [PORTS-1:0]      sram_men,
  output logic                  sram_wen,
  output logic                  sram_ren,
  output logic [7:0]            sram_addr,
  output logic [31:0]           sram_din,
  input  logic [32*PORTS-1:0]   rdata,       // registered read data, port A in the low word
  output logic                  pass
);

  // COMMAND FIELDS
  logic       cmd_clear;
  logic       cmd_port;
  logic       cmd_men;
  logic       cmd_wen;
  logic       cmd_ren;
  logic       cmd_data;
  logic [7:0] cmd_addr;

  assign cmd_clear = bist_cmd[13];
  assign cmd_port  = bist_cmd[12];
  assign cmd_men   = bist_cmd[11];
  assign cmd_wen   = bist_cmd[10];
  assign cmd_ren   = bist_cmd[9];
  assign cmd_data  = bist_cmd[8];
  assign cmd_addr  = bist_cmd[7:0];

  // Port B only exists on two-port macros, so a single-port macro idles in the port B pass.
  logic [PORTS-1:0] port_select;

  if (PORTS == 1) begin : g_one_port
    assign port_select = ~cmd_port;
  end else begin : g_two_ports
    assign port_select = {cmd_port, ~cmd_port};
  end

  // MACRO INPUT REGISTERS
  logic clear_q;
  logic data_q;

  always_ff @(posedge clk) begin
    sram_bist_en <= bist_en;
    sram_men     <= {PORTS{cmd_men}} & port_select;
    sram_wen     <= cmd_wen;
    sram_ren     <= cmd_ren;
    sram_addr    <= cmd_addr;
    data_q       <= cmd_data;
    clear_q      <= cmd_clear;
  end

  // The background is all zeros or all ones, so one flop drives every data pin.
  assign sram_din = {32{data_q}};

  // EXPECTED DATA PIPELINE
  // Three stages match the collar register, the macro access and the read data register.
  logic [2:0] check;
  logic [2:0] expect_data;

  always_ff @(posedge clk) begin
    check[0]         <= cmd_men & cmd_ren & ~cmd_wen & (|port_select);
    expect_data[0]   <= cmd_data;
    check[2:1]       <= check[1:0];
    expect_data[2:1] <= expect_data[1:0];
  end

  // COMPARATOR
  logic [31:0] read_word;
  logic        mismatch;

  if (PORTS == 1) begin : g_one_word
    assign read_word = rdata[31:0];
  end else begin : g_two_words
    logic [2:0] check_port;

    always_ff @(posedge clk)
      check_port <= {check_port[1:0], cmd_port};

    assign read_word = check_port[2] ? rdata[63:32] : rdata[31:0];
  end

  assign mismatch = check[2] & (read_word != {32{expect_data[2]}});

  // STICKY PASS FLAG
  always_ff @(posedge clk) begin
    if (clear_q)
      pass <= 1'b1;
    else if (mismatch)
      pass <= 1'b0;
  end

endmodule
