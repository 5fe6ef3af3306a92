// Input buffer of one antenna: two-port SRAM written in adc_clk and read in clk.
module sample_buffer (
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic        adc_clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [8:0]  wr_ptr_gray,
  output logic [8:0]  rd_ptr_gray,
  output logic [8:0]  level,
  input  logic        pop,
  output logic        sample_valid,
  output logic [31:0] sample,
  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic        bist_pass,
  input  logic        scan_en
);

  // WRITE PORT CLOCK
  // MBIST runs port A on clk because the macro's timing views time A_DOUT from A_CLK only.
  // Test mode keeps adc_clk, so a scanned bist_en cannot switch the clock during shift.
  logic write_clk;

  clock_mux u_write_clk_mux (
    .clk0    (adc_clk),
    .clk1    (clk),
    .select  (bist_en & ~test_mode),
    .clk_out (write_clk)
  );

  // READ POINTER
  logic [8:0] rd_ptr;
  logic [8:0] rd_ptr_next;
  logic       pointer_clk;

  assign rd_ptr_next = rd_ptr + {8'd0, pop};

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      rd_ptr      <= 9'd0;
      rd_ptr_gray <= 9'd0;
    end else begin
      rd_ptr      <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // LEVEL
  logic [8:0] wr_gray_sync;
  logic [8:0] wr_ptr_bin;
  logic [8:0] wr_ptr_q;

  synchronizer #(
    .WIDTH (9)
  ) u_wr_ptr_sync (
    .clk   (clk),
    .rst_n (rst_dp_n),
    .d     (wr_ptr_gray),
    .q     (wr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 9; i++)
      wr_ptr_bin[i] = ^(wr_gray_sync >> i);
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      wr_ptr_q <= 9'd0;
      level    <= 9'd0;
    end else begin
      wr_ptr_q <= wr_ptr_bin;
      level    <= wr_ptr_q - rd_ptr_next;
    end
  end

  // READ VALID
  logic pop_q;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      pop_q        <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      pop_q        <= pop;
      sample_valid <= pop_q;
    end
  end

  // MEMORY
  logic [31:0] unused_a_dout;

  mem_2p_256x32 #(
    .GATED_PORT_A (1'b0)
  ) u_mem (
    .a_clk     (write_clk),
    .a_men     (wr_en),
    .a_wen     (wr_en),
    .a_ren     (1'b0),
    .a_addr    (wr_addr),
    .a_din     (wr_data),
    .a_dout    (unused_a_dout),
    .b_clk     (clk),
    .b_men     (pop),
    .b_wen     (1'b0),
    .b_ren     (pop),
    .b_addr    (rd_ptr[7:0]),
    .b_din     (32'd0),
    .b_dout    (sample),
    .bist_clk  (clk),
    .bist_en   (bist_en),
    .bist_cmd  (bist_cmd),
    .bist_pass (bist_pass),
    .scan_en   (scan_en)
  );

endmodule
