// Traceback from the best state over two segments, reversal and output of bytes and pilot_phase.
module traceback (
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic        start,
  input  logic        start_pilot,
  input  logic [5:0]  start_state,
  input  logic [1:0]  traceback_bank,
  input  logic [1:0]  decode_bank,
  input  logic        cancel,
  input  logic        emit,
  input  logic        decode_en,
  output logic        read_request,
  output logic [1:0]  read_bank,
  output logic [7:0]  read_address,
  input  logic [31:0] read_word,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [4:0]  pilot_phase,
  output logic        pilot_phase_valid,
  input  logic        scan_en
);

  logic         busy;
  logic         decoding;                         // second segment, symbols are kept
  logic         ready;                            // result waits for its output symbol
  logic         pilot;
  logic [1:0]   wait_count;
  logic [1:0]   first_bank;
  logic [1:0]   second_bank;
  logic [3:0]   theta;
  logic [1:0]   symbol;
  logic [5:0]   offset;
  logic [127:0] reversed;
  logic [4:0]   phase_value;
  logic [4:0]   bytes_left;
  logic [1:0]   byte_wait;

  logic         data_valid;
  logic         last;
  logic [1:0]   previous;
  logic [3:0]   predecessor;

  // STEP
  // One step every three cycles: request, the macro's cycle, the read register.
  assign data_valid  = busy && wait_count == 2'd0;
  assign last        = offset == 6'd0;
  assign previous    = read_word[{theta[1:0], symbol, 1'b0} +: 2];
  assign predecessor = theta - (offset[0] ? {previous, 2'b00} : {previous, 2'b00} + {2'b00, previous});

  always_comb begin
    read_request = 1'b0;
    read_bank    = decoding ? second_bank : first_bank;
    read_address = {offset - 6'd1, predecessor[3:2]};
    if (start) begin
      read_request = 1'b1;
      read_bank    = traceback_bank;
      read_address = {6'd63, start_state[5:4]};
    end else if (data_valid && !(last && decoding)) begin
      read_request = 1'b1;
      if (last) begin
        read_bank    = second_bank;
        read_address = {6'd63, predecessor[3:2]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n) begin
      busy       <= 1'b0;
      decoding   <= 1'b0;
      ready      <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      if (cancel)
        busy <= 1'b0;
      else if (start) begin
        busy       <= 1'b1;
        decoding   <= 1'b0;
        wait_count <= 2'd2;
      end else if (data_valid) begin
        wait_count <= 2'd2;
        if (last && decoding)
          busy <= 1'b0;
        else if (last)
          decoding <= 1'b1;
      end else if (wait_count != 2'd0)
        wait_count <= wait_count - 2'd1;

      if (cancel || start || emit)
        ready <= 1'b0;
      else if (data_valid && last && decoding)
        ready <= 1'b1;
    end

  logic walk_clk;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start | data_valid),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk)
    if (start) begin
      pilot       <= start_pilot;
      first_bank  <= traceback_bank;
      second_bank <= decode_bank;
      theta       <= start_state[5:2];
      symbol      <= start_state[1:0];
      offset      <= 6'd63;
    end else begin
      theta  <= predecessor;
      symbol <= previous;
      offset <= offset - 6'd1;
    end

  // The state before y_pos 0 gives the phase at the pilot start in pi/16, 2 theta + 10 b - 15.
  always_ff @(posedge clk)
    if (data_valid && last && decoding)
      phase_value <= {predecessor, 1'b0} + {previous, 3'b000} + {2'b00, previous, 1'b0} + 5'd17;

  // REVERSAL
  // Symbols enter at the top from the last to the first, so the first symbol of the segment
  // leaves first, in bits 7:6 of its byte.
  logic reversal_clk;

  clock_gate u_reversal_gate (
    .clk         (clk),
    .enable      ((data_valid && decoding) || (bytes_left != 5'd0 && byte_wait == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (reversal_clk)
  );

  always_ff @(posedge reversal_clk)
    if (data_valid && decoding)
      reversed <= {symbol, reversed[127:2]};
    else
      reversed <= {reversed[119:0], 8'h00};

  // OUTPUT
  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n) begin
      bytes_left        <= 5'd0;
      byte_wait         <= 2'd0;
      byte_valid        <= 1'b0;
      byte_data         <= 8'h00;
      pilot_phase       <= 5'd0;
      pilot_phase_valid <= 1'b0;
    end else begin
      byte_valid        <= 1'b0;
      pilot_phase_valid <= 1'b0;
      if (emit && ready && pilot) begin
        pilot_phase       <= phase_value;
        pilot_phase_valid <= 1'b1;
      end
      if (emit && ready && !pilot && decode_en) begin
        bytes_left <= 5'd16;
        byte_wait  <= 2'd0;
      end else if (bytes_left != 5'd0) begin
        if (byte_wait == 2'd0) begin
          byte_valid <= 1'b1;
          byte_data  <= reversed[127:120];
          bytes_left <= bytes_left - 5'd1;
          byte_wait  <= 2'd3;
        end else
          byte_wait <= byte_wait - 2'd1;
      end
    end

  // ASSERTIONS
  // Checks wait for a first reset, since a random start state need not be a legal one.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  always_ff @(posedge clk)
    if (rst_dp_n && reset_seen) begin
      assert (!(emit && !cancel && busy))
        else $error("traceback not finished at its output symbol");
      assert (!(start && !cancel && busy))
        else $error("traceback started while busy");
      assert (!(data_valid && decoding && bytes_left != 5'd0))
        else $error("reversal register shifted by a traceback during output");
    end

endmodule
