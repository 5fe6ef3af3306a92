// DDR capture of one antenna's ADC samples into its input buffer.
module adc_capture (
  input  logic        adc_clk,
  input  logic        adc_clk_q,
  input  logic        rst_adc_n,
  input  logic [9:0]  adc_data,
  input  logic [8:0]  rd_ptr_gray,      // from the read side, clk domain
  input  logic        other_full,       // the other antenna's buffer is full
  output logic        full,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [8:0]  wr_ptr_gray,
  output logic        overflow_toggle
);

  // PIN CAPTURE
  // I is taken on the rising edge and Q on the following falling edge. Both are pure data
  // and are only written once a rising edge has passed after reset.
  logic [9:0] sample_i;
  logic [9:0] sample_q;

  always_ff @(posedge adc_clk)
    sample_i <= adc_data;

  always_ff @(posedge adc_clk_q)
    sample_q <= adc_data;

  // READ POINTER
  logic [8:0] rd_gray_sync;
  logic [8:0] rd_ptr;

  synchronizer #(
    .WIDTH (9)
  ) u_rd_ptr_sync (
    .clk   (adc_clk),
    .rst_n (rst_adc_n),
    .d     (rd_ptr_gray),
    .q     (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 9; i++)
      rd_ptr[i] = ^(rd_gray_sync >> i);
  end

  // WRITE CONTROL
  // Both antennas drop a sample together, so their buffers keep the same samples.
  logic [8:0] wr_ptr;
  logic       primed;
  logic       drop;

  assign full = (wr_ptr[8] != rd_ptr[8]) && (wr_ptr[7:0] == rd_ptr[7:0]);
  assign drop = primed & (full | other_full);

  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      primed          <= 1'b0;
      wr_ptr          <= 9'd0;
      wr_en           <= 1'b0;
      wr_addr         <= 8'd0;
      overflow_toggle <= 1'b0;
    end else begin
      primed <= 1'b1;
      wr_en  <= primed & ~drop;
      if (primed & ~drop) begin
        wr_addr <= wr_ptr[7:0];
        wr_ptr  <= wr_ptr + 9'd1;
      end
      if (drop)
        overflow_toggle <= ~overflow_toggle;
    end
  end

  always_ff @(posedge adc_clk) begin
    if (primed & ~drop)
      wr_data <= {{6{sample_i[9]}}, sample_i, {6{sample_q[9]}}, sample_q};
  end

  // WRITE POINTER TO CLK
  // The pointer is published one cycle after it advances, so it changes on the edge that
  // writes the word and the read side never sees an address before its data.
  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n)
      wr_ptr_gray <= 9'd0;
    else
      wr_ptr_gray <= wr_ptr ^ (wr_ptr >> 1);
  end

endmodule
