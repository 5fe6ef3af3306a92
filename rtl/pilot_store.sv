// Pilot block store of one antenna, written during the pilot and re-read for training.
module pilot_store (
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [19:0] write_sample,        // {I[9:0], Q[9:0]}
  output logic [19:0] read_sample,         // three cycles after read
  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic        bist_pass,
  input  logic        scan_en
);

  // REQUEST REGISTERS
  // The macro's inputs come straight from flops because its setup and hold times are long at the
  // slow corner.
  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;
  logic [19:0] sample_q;
  logic [31:0] dout;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      enable_q <= write | read;
      write_q  <= write;
      read_q   <= read;
    end
  end

  always_ff @(posedge clk)
    if (write || read)
      address_q <= address;

  // Samples are written in the pilot block alone, a few slots a frame.
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk)
    sample_q <= write_sample;

  // MEMORY
  mem_1p_256x32 u_mem (
    .clk       (clk),
    .men       (enable_q),
    .wen       (write_q),
    .ren       (read_q),
    .addr      (address_q),
    .din       ({{6{sample_q[19]}}, sample_q[19:10], {6{sample_q[9]}}, sample_q[9:0]}),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_cmd  (bist_cmd),
    .bist_pass (bist_pass),
    .scan_en   (scan_en)
  );

  assign read_sample = {dout[25:16], dout[9:0]};

  // CHECKS
  // Checks wait for a first reset, since a random start state need not be a legal one.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen) !(write && read))
    else $error("pilot store read and write in one cycle");

endmodule
