`timescale 1ns / 1ps

module byte_checker (
  input  logic       clk,
  input  logic       out_clk,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  localparam int CAPACITY = 16384;
  localparam int SEGMENT_BYTES = 16;     // 64 symbols
  localparam int FRAME_BYTES = 224;      // 896 data symbols
  localparam int RECORDS = 1024;

  // REFERENCE DATA
  logic [8:0] data_bytes [CAPACITY];     // bit 8 marks an entry beyond the end of the file
  int         data_count;

  // MODEL DECISIONS
  logic [8:0] expect_bytes [CAPACITY];   // bit 8 marks an entry beyond the end of the file
  int         expect_count;
  bit         exact;                     // every byte is compared in order with expect_bytes
  int         exact_index;

  // ALIGNMENT
  bit         aligned;
  bit         tolerant;                  // bytes that match no segment are discarded while unaligned
  int         expected_index;
  int         last_index;                // last byte checked, -1 before the first
  int         min_start_index;           // lowest index at which a new alignment may start
  logic [7:0] window [SEGMENT_BYTES];
  longint     window_cycle [SEGMENT_BYTES];
  int         window_fill;

  // COUNTS AND RECORDS
  longint     cycle;                     // clk cycles since time 0
  int         bytes_seen;
  int         bytes_checked;
  int         bytes_discarded;
  int         segments_checked;
  int         alignments;
  int         record_count;
  int         record_index [RECORDS];    // data index of a segment's first byte
  longint     record_cycle [RECORDS];    // clk cycle at which that byte was taken

  // QUIET WINDOWS
  bit         quiet;
  string      quiet_reason;

  // OUTPUT CLOCK
  real        clk_period_ns;
  realtime    last_out_clk_rise;
  bit         clock_checks;              // set once reset has acted
  bit         byte_checks;               // set once reset has been applied
  bit         failed;

  initial begin
    data_count = 0;
    expect_count = 0;
    exact = 1'b0;
    exact_index = 0;
    aligned = 1'b0;
    tolerant = 1'b0;
    expected_index = 0;
    last_index = -1;
    min_start_index = 0;
    window_fill = 0;
    for (int slot = 0; slot < SEGMENT_BYTES; slot++) begin
      window[slot] = '0;
      window_cycle[slot] = 0;
    end
    cycle = 0;
    bytes_seen = 0;
    bytes_checked = 0;
    bytes_discarded = 0;
    segments_checked = 0;
    alignments = 0;
    record_count = 0;
    quiet = 1'b0;
    quiet_reason = "";
    clk_period_ns = 7.2727;
    last_out_clk_rise = 0;
    clock_checks = 1'b0;
    byte_checks = 1'b0;
    failed = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%0t)", message, $realtime);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  task automatic load(input string path);
    for (int index = 0; index < CAPACITY; index++)
      data_bytes[index] = 9'h100;
    $readmemh(path, data_bytes);
    data_count = 0;
    while (data_count < CAPACITY && !data_bytes[data_count][8])
      data_count++;
    if (data_count < SEGMENT_BYTES)
      fail($sformatf("too few data bytes read from %s", path));
  endtask

  // The model's decisions are checked from the first byte delivered after the next reset.
  task automatic load_expected(input string path);
    for (int index = 0; index < CAPACITY; index++)
      expect_bytes[index] = 9'h100;
    $readmemh(path, expect_bytes);
    expect_count = 0;
    while (expect_count < CAPACITY && !expect_bytes[expect_count][8])
      expect_count++;
    if (expect_count < SEGMENT_BYTES)
      fail($sformatf("too few expected bytes read from %s", path));
    exact = 1'b1;
    exact_index = 0;
  endtask

  always @(posedge clk)
    cycle++;

  // The output clock is the core clock divided by four whenever it runs
  always @(posedge out_clk) begin
    if (clock_checks && last_out_clk_rise > 0 && $realtime - last_out_clk_rise < 8.0 * clk_period_ns) begin
      if ($realtime - last_out_clk_rise < 3.96 * clk_period_ns || $realtime - last_out_clk_rise > 4.04 * clk_period_ns)
        fail($sformatf("out_clk period is %.3f ns, not four core cycles", $realtime - last_out_clk_rise));
    end
    last_out_clk_rise = $realtime;
  end

  // RESTARTS
  // The next delivered bytes must start a new alignment at or beyond the given index.
  task automatic restart(input bit allow_garbage, input int minimum_index);
    aligned = 1'b0;
    tolerant = allow_garbage;
    window_fill = 0;
    min_start_index = minimum_index;
  endtask

  task automatic set_quiet(input bit enable, input string reason);
    quiet = enable;
    quiet_reason = reason;
  endtask

  // BYTES
  function automatic int segment_match();
    for (int start = 0; start + SEGMENT_BYTES <= data_count; start += SEGMENT_BYTES) begin
      bit equal;
      equal = 1'b1;
      for (int offset = 0; offset < SEGMENT_BYTES; offset++)
        if (data_bytes[start + offset][7:0] !== window[offset])
          equal = 1'b0;
      if (equal)
        return start;
    end
    return -1;
  endfunction

  function automatic void record_segment(input int index, input longint at_cycle);
    segments_checked++;
    if (record_count < RECORDS) begin
      record_index[record_count] = index;
      record_cycle[record_count] = at_cycle;
      record_count++;
    end
  endfunction

  task automatic take_aligned(input logic [7:0] value);
    if (expected_index >= data_count)
      fail($sformatf("byte %0d lies beyond the %0d bytes of data.hex", expected_index, data_count));
    if (value !== data_bytes[expected_index][7:0])
      fail($sformatf("byte error at data byte %0d (frame %0d, byte %0d): got 0x%02h, expected 0x%02h",
                     expected_index, expected_index / FRAME_BYTES, expected_index % FRAME_BYTES,
                     value, data_bytes[expected_index][7:0]));
    if (expected_index % SEGMENT_BYTES == 0)
      record_segment(expected_index, cycle);
    bytes_checked++;
    last_index = expected_index;
    expected_index++;
  endtask

  task automatic take_exact(input logic [7:0] value);
    if (exact_index >= expect_count)
      fail($sformatf("byte %0d delivered beyond the %0d bytes that the model decided", exact_index, expect_count));
    if (value !== expect_bytes[exact_index][7:0])
      fail($sformatf("delivered byte %0d (segment %0d, byte %0d) is 0x%02h, the model decided 0x%02h", exact_index,
                     exact_index / SEGMENT_BYTES, exact_index % SEGMENT_BYTES, value, expect_bytes[exact_index][7:0]));
    if (exact_index % SEGMENT_BYTES == 0)
      record_segment(exact_index, cycle);
    bytes_checked++;
    exact_index++;
  endtask

  task automatic take_unaligned(input logic [7:0] value);
    int start;

    if (window_fill == SEGMENT_BYTES) begin
      for (int slot = 1; slot < SEGMENT_BYTES; slot++) begin
        window[slot - 1] = window[slot];
        window_cycle[slot - 1] = window_cycle[slot];
      end
      window_fill--;
      bytes_discarded++;
    end
    window[window_fill] = value;
    window_cycle[window_fill] = cycle;
    window_fill++;
    if (window_fill < SEGMENT_BYTES)
      return;

    start = segment_match();
    if (start < 0) begin
      if (!tolerant)
        fail($sformatf("the %0d bytes delivered after a (re)start match no segment of data.hex", SEGMENT_BYTES));
      return;
    end
    if (start < min_start_index)
      fail($sformatf("delivered segment starts at data byte %0d, below the allowed %0d (stale data)",
                     start, min_start_index));
    if (start <= last_index)
      fail($sformatf("delivered segment at data byte %0d repeats data already delivered (up to %0d)",
                     start, last_index));
    record_segment(start, window_cycle[0]);
    bytes_checked += SEGMENT_BYTES;
    last_index = start + SEGMENT_BYTES - 1;
    expected_index = start + SEGMENT_BYTES;
    aligned = 1'b1;
    window_fill = 0;
    alignments++;
  endtask

  // The receiver takes a byte on the rising edge after its launch; sampling at the falling
  // edge sees the same value without racing the launch.
  always @(negedge out_clk) begin
    if (byte_checks && out_valid === 1'b1) begin
      if (quiet)
        fail($sformatf("out_valid is high %s", quiet_reason));
      bytes_seen++;
      if (exact)
        take_exact(out_data);
      else if (aligned && !(tolerant && out_data !== data_bytes[expected_index][7:0]))
        take_aligned(out_data);
      else begin
        aligned = 1'b0;
        take_unaligned(out_data);
      end
    end
  end

endmodule
