// Tap store of one MAC unit: active and training banks of 12 taps in one two-port SRAM.
module tap_store #(
  parameter bit HOLDS_CENTER = 1'b0       // local tap 0 is tap 12, which starts at 0.5
) (
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic        active_read,
  input  logic [3:0]  active_tap,
  input  logic        active_bank,
  input  logic        snapshot_read,
  input  logic [4:0]  snapshot_address,
  input  logic        training_read,
  input  logic        training_write,
  input  logic [3:0]  training_tap,
  input  logic        training_bank,
  input  logic [31:0] training_data,
  input  logic        init_write,
  input  logic [4:0]  init_address,
  output logic [31:0] active_data,
  output logic [31:0] training_read_data,
  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic        bist_pass,
  input  logic        scan_en
);

  localparam logic [31:0] CENTER_TAP = 32'h2000_0000;   // 8192 + 0j, tap value 0.5

  // PORT A: ACTIVE TAPS AND SNAPSHOT
  // The snapshot is only issued in cycles without an active read, so the two never compete.
  logic       a_enable;
  logic [7:0] a_address;

  assign a_enable  = ~bist_en & (active_read | snapshot_read);
  assign a_address = snapshot_read ? {3'b000, snapshot_address} : {3'b000, active_bank, active_tap};

  // PORT B: TRAINING, BANK COPY AND INITIALIZATION
  logic        b_read;
  logic        b_write;
  logic [7:0]  b_address;
  logic [31:0] b_data;

  assign b_read    = ~bist_en & training_read;
  assign b_write   = ~bist_en & (training_write | init_write);
  assign b_address = init_write ? {3'b000, init_address} : {3'b000, training_bank, training_tap};
  assign b_data    = init_write ? ((HOLDS_CENTER && init_address[3:0] == 4'd0) ? CENTER_TAP : 32'd0)
                                : training_data;

  mem_2p_256x32 u_sram (
    .a_clk     (clk),
    .a_men     (a_enable),
    .a_wen     (1'b0),
    .a_ren     (a_enable),
    .a_addr    (a_address),
    .a_din     (32'd0),
    .a_dout    (active_data),
    .b_clk     (clk),
    .b_men     (b_read | b_write),
    .b_wen     (b_write),
    .b_ren     (b_read),
    .b_addr    (b_address),
    .b_din     (b_data),
    .b_dout    (training_read_data),
    .bist_clk  (clk),
    .bist_en   (bist_en),
    .bist_cmd  (bist_cmd),
    .bist_pass (bist_pass),
    .scan_en   (scan_en)
  );

  // CHECKS
  // Checks wait for a first reset, since a random start state need not be a legal one.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  // A read on one port of the word that the other port writes in the same cycle returns unknown data.
  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen)
                   !(a_enable && b_write && a_address == b_address))
    else $error("tap store read and written at one address in one cycle");

  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen)
                   !(training_read && (training_write || init_write)))
    else $error("tap store port B asked to read and write in one cycle");

  assert property (@(posedge clk) disable iff (!rst_dp_n || !reset_seen) !(active_read && snapshot_read))
    else $error("tap snapshot collided with an active tap read");

endmodule
