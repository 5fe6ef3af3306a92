// Two-port 256x32 SRAM with registered read data on both ports and its MBIST collar.
module mem_2p_256x32 #(
  parameter bit GATED_PORT_A = 1'b1     // port A read data behind a gate on a_clk
) (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic        bist_pass,
  input  logic        scan_en
);

  logic        sram_bist_en;
  logic [1:0]  sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [31:0] sram_bist_din;
  logic [31:0] sram_a_dout;
  logic [31:0] sram_b_dout;

  // MBIST COLLAR
  mbist_collar #(
    .PORTS (2)
  ) u_collar (
    .clk          (bist_clk),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .sram_bist_en (sram_bist_en),
    .sram_men     (sram_bist_men),
    .sram_wen     (sram_bist_wen),
    .sram_ren     (sram_bist_ren),
    .sram_addr    (sram_bist_addr),
    .sram_din     (sram_bist_din),
    .rdata        ({b_dout, a_dout}),
    .pass         (bist_pass)
  );

  // MACRO
  // Each BIST clock shares its port's clock net, because the macro's timing views time the
  // read data from A_CLK and B_CLK only. The input buffer switches a_clk to bist_clk for MBIST.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (sram_bist_en),
    .A_BIST_MEN  (sram_bist_men[0]),
    .A_BIST_WEN  (sram_bist_wen),
    .A_BIST_REN  (sram_bist_ren),
    .A_BIST_ADDR (sram_bist_addr),
    .A_BIST_DIN  (sram_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (sram_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (sram_bist_en),
    .B_BIST_MEN  (sram_bist_men[1]),
    .B_BIST_WEN  (sram_bist_wen),
    .B_BIST_REN  (sram_bist_ren),
    .B_BIST_ADDR (sram_bist_addr),
    .B_BIST_DIN  (sram_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ DATA REGISTERS
  logic a_read_pending;
  logic b_read_pending;
  logic b_read_clk;

  always_ff @(posedge a_clk)
    a_read_pending <= sram_bist_en ? (sram_bist_men[0] & sram_bist_ren) : (a_men & a_ren);

  // The input buffer's port A runs on adc_clk outside MBIST, a domain that is never gated.
  if (GATED_PORT_A) begin : g_gated_a
    logic a_read_clk;

    clock_gate u_a_read_gate (
      .clk         (a_clk),
      .enable      (a_read_pending),
      .test_enable (scan_en),
      .gated_clk   (a_read_clk)
    );

    always_ff @(posedge a_read_clk)
      a_dout <= sram_a_dout;
  end else begin : g_held_a
    always_ff @(posedge a_clk)
      if (a_read_pending)
        a_dout <= sram_a_dout;
  end

  always_ff @(posedge b_clk)
    b_read_pending <= sram_bist_en ? (sram_bist_men[1] & sram_bist_ren) : (b_men & b_ren);

  clock_gate u_b_read_gate (
    .clk         (b_clk),
    .enable      (b_read_pending),
    .test_enable (scan_en),
    .gated_clk   (b_read_clk)
  );

  always_ff @(posedge b_read_clk)
    b_dout <= sram_b_dout;

endmodule
