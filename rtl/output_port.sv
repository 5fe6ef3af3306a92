// Output word port: byte FIFO in clk and output registers on clk_div4.
module output_port (
  input  logic       clk,
  input  logic       rst_dp_n,
  input  logic       clk_div4,
  input  logic       rst_div_n,
  input  logic       div4_rise,
  input  logic       test_mode,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_clk,
  input  logic       scan_en
);

  localparam int DEPTH = 8;

  // BYTE FIFO
  logic [DEPTH-1:0][7:0] fifo;
  logic [3:0]            wr_ptr;
  logic [3:0]            rd_ptr;
  logic                  fifo_empty;
  logic                  fifo_full;
  logic                  fifo_pop;
  logic                  fifo_push;

  assign fifo_empty = (wr_ptr == rd_ptr);
  assign fifo_full  = (wr_ptr[3] != rd_ptr[3]) && (wr_ptr[2:0] == rd_ptr[2:0]);
  assign fifo_pop   = div4_rise & ~fifo_empty;
  assign fifo_push  = byte_valid & ~fifo_full;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
    end else begin
      if (fifo_push)
        wr_ptr <= wr_ptr + 4'd1;
      if (fifo_pop)
        rd_ptr <= rd_ptr + 4'd1;
    end
  end

  // One gate a byte, since an entry is written once in eight bytes.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [7:0] word;
    logic       entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_push && wr_ptr[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= byte_data;

    assign fifo[entry] = word;
  end

  // STAGING REGISTER
  // Loaded one clk cycle after each clk_div4 rising edge, so it is stable for three clk
  // cycles before the next clk_div4 edge samples it.
  logic [7:0] stage_data;
  logic       stage_valid;
  logic       stage_clk;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      stage_valid <= 1'b0;
    else if (div4_rise)
      stage_valid <= ~fifo_empty;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_dp_n)
    if (!rst_dp_n)
      stage_data <= 8'd0;
    else
      stage_data <= fifo[rd_ptr[2:0]];

  // OUTPUT REGISTERS
  logic [7:0] data_q;

  always_ff @(posedge clk_div4 or negedge rst_div_n) begin
    if (!rst_div_n) begin
      data_q    <= 8'd0;
      out_valid <= 1'b0;
    end else begin
      data_q    <= stage_data;
      out_valid <= stage_valid;
    end
  end

  // SCAN OUTPUTS
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .func_in   (data_q[i]),
      .test_mode (test_mode),
      .pin_out   (out_data[i])
    );
  end

  // FORWARDED CLOCK
  assign out_clk = clk_div4;

  // Checks wait for a first reset, since a random start state need not be a legal one.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  // The trellis delivers at most one byte in four clk cycles, which this port drains.
  fifo_overflow : assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen) !(byte_valid && fifo_full));

endmodule
