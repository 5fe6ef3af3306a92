// Single-port 256x32 SRAM with registered read data and its MBIST collar.
module mem_1p_256x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic        bist_pass,
  input  logic        scan_en
);

  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [31:0] sram_bist_din;
  logic [31:0] sram_dout;

  // MBIST COLLAR
  mbist_collar #(
    .PORTS (1)
  ) u_collar (
    .clk          (clk),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .sram_bist_en (sram_bist_en),
    .sram_men     (sram_bist_men),
    .sram_wen     (sram_bist_wen),
    .sram_ren     (sram_bist_ren),
    .sram_addr    (sram_bist_addr),
    .sram_din     (sram_bist_din),
    .rdata        (dout),
    .pass         (bist_pass)
  );

  // MACRO
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (sram_bist_en),
    .A_BIST_MEN  (sram_bist_men),
    .A_BIST_WEN  (sram_bist_wen),
    .A_BIST_REN  (sram_bist_ren),
    .A_BIST_ADDR (sram_bist_addr),
    .A_BIST_DIN  (sram_bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // READ DATA REGISTER
  // The macro's clock-to-output takes most of a cycle at the slow corner, so its data goes
  // straight into this register and the word is held until the next read.
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk)
    read_pending <= sram_bist_en ? (sram_bist_men & sram_bist_ren) : (men & ren);

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    dout <= sram_dout;

endmodule
