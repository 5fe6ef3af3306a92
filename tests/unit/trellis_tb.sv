// Unit testbench of the trellis detector against the reference model's vectors.
module trellis_tb;

  localparam real PERIOD_NS   = 7.2727;
  localparam int  MAX_SYMBOLS = 4096;
  localparam int  MAX_EVENTS  = 2048;
  localparam int  RESET_GAP   = 100;              // idle cycles before a reset, so bursts finish

  logic        clk = 1'b0;
  logic        rst_dp_n = 1'b0;
  logic        y_valid = 1'b0;
  logic [7:0]  y0_i = '0;
  logic [7:0]  y0_q = '0;
  logic [7:0]  y1_i = '0;
  logic [7:0]  y1_q = '0;
  logic [9:0]  y_pos = '0;
  logic        decode_en = 1'b0;
  logic [4:0]  pilot_phase;
  logic        pilot_phase_valid;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [2:0]  bist_pass;

  logic [63:0] symbols [MAX_SYMBOLS + 1];
  logic [31:0] events [MAX_EVENTS + 1];
  string       name;
  int          symbol_count;
  int          event_count;
  int          event_index = 0;
  int          issued = -1;
  int          errors = 0;

  always #(PERIOD_NS / 2) clk = !clk;

  trellis dut (
    .clk               (clk),
    .rst_dp_n          (rst_dp_n),
    .y_valid           (y_valid),
    .y0_i              (y0_i),
    .y0_q              (y0_q),
    .y1_i              (y1_i),
    .y1_q              (y1_q),
    .y_pos             (y_pos),
    .decode_en         (decode_en),
    .bist_en           (1'b0),
    .bist_cmd          (14'd0),
    .pilot_phase       (pilot_phase),
    .pilot_phase_valid (pilot_phase_valid),
    .byte_valid        (byte_valid),
    .byte_data         (byte_data),
    .bist_pass         (bist_pass)
  );

  // EVENT CHECK
  // A pilot_phase comes before the next y_valid. A byte may trail its y_valid by up to three
  // symbols, since the 16 bytes of a segment leave one every four cycles.
  always @(negedge clk)
    if (rst_dp_n && (byte_valid || pilot_phase_valid)) begin
      logic        kind;
      logic [7:0]  value;
      logic [31:0] expected;
      int          index;
      kind  = pilot_phase_valid;
      value = pilot_phase_valid ? {3'b000, pilot_phase} : byte_data;
      if (byte_valid && pilot_phase_valid) begin
        $display("ERROR: byte and pilot_phase in one cycle after symbol %0d", issued);
        errors++;
      end
      if (event_index >= event_count) begin
        $display("ERROR: unexpected %s %02x after symbol %0d", kind ? "pilot_phase" : "byte", value, issued);
        errors++;
      end else begin
        expected = events[event_index + 1];
        index    = int'(expected[19:0]);
        if (kind != expected[28] || value != expected[27:20]) begin
          $display("ERROR: event %0d after symbol %0d is %s %02x, expected %s %02x", event_index, issued,
                   kind ? "pilot_phase" : "byte", value, expected[28] ? "pilot_phase" : "byte",
                   expected[27:20]);
          errors++;
        end else if (issued < index || issued > index + (kind ? 0 : 3)) begin
          $display("ERROR: event %0d after symbol %0d, expected with symbol %0d", event_index, issued, index);
          errors++;
        end
      end
      event_index++;
    end

  // STIMULUS
  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "clean";
    $readmemh({"tests/cases/trellis/", name, "_symbols.hex"}, symbols);
    $readmemh({"tests/cases/trellis/", name, "_events.hex"}, events);
    symbol_count = int'(symbols[0]);
    event_count  = int'(events[0]);
    $display("case %s: %0d symbols, %0d events", name, symbol_count, event_count);

    repeat (4) @(negedge clk);
    rst_dp_n = 1'b1;

    for (int n = 0; n < symbol_count; n++) begin
      logic [63:0] word;
      word = symbols[n + 1];
      if (word[43]) begin
        repeat (RESET_GAP) @(negedge clk);
        rst_dp_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_dp_n = 1'b1;
      end
      y_valid   = 1'b1;
      y0_i      = word[31:24];
      y0_q      = word[23:16];
      y1_i      = word[15:8];
      y1_q      = word[7:0];
      y_pos     = word[41:32];
      decode_en = word[42];
      issued    = n;
      @(negedge clk);
      y_valid = 1'b0;
      repeat (int'(word[55:48]) - 1) @(negedge clk);
    end
    repeat (200) @(negedge clk);

    if (event_index != event_count) begin
      $display("ERROR: %0d events seen, %0d expected", event_index, event_count);
      errors++;
    end
    $display("%0d bytes and pilot_phase values compared", event_index);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
