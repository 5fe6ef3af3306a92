`timescale 1ns / 1ps

module adc_source (
  output logic       adc_clk,
  output logic [9:0] adc_a_data,
  output logic [9:0] adc_b_data
);

  localparam int CAPACITY = 65536;
  localparam real HALF_PERIOD_NS = 45.0;
  localparam real DATA_DELAY_NS = 20.0;   // the specification's input delay after each edge

  // STIMULUS
  logic [40:0] samples [CAPACITY];        // bit 40 marks an entry beyond the end of the file
  int          sample_count;
  int          pointer;                   // next case sample to present
  longint      cycles;                    // adc_clk cycles since time 0
  bit          noise_mode;                // noise is inserted and the case pointer holds
  bit [31:0]   noise_state;

  // CLOCK CONTROL
  bit          request_run;
  bit          clock_active;
  bit          failed;

  initial begin
    adc_clk = 1'b0;
    adc_a_data = '0;
    adc_b_data = '0;
    sample_count = 0;
    pointer = 0;
    cycles = 0;
    noise_mode = 1'b0;
    noise_state = 32'h2545_F491;
    request_run = 1'b0;
    clock_active = 1'b0;
    failed = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (adc sample %0d, %0t)", message, pointer, $realtime);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  task automatic clear_samples();
    for (int index = 0; index < CAPACITY; index++)
      samples[index] = {1'b1, 40'd0};
  endtask

  task automatic load(input string path);
    clear_samples();
    $readmemh(path, samples);
    sample_count = 0;
    while (sample_count < CAPACITY && !samples[sample_count][40])
      sample_count++;
    if (sample_count == 0)
      fail($sformatf("no samples read from %s", path));
    pointer = 0;
    present_i();
  endtask

  // Words built by the testbench, in the file's layout without the end mark
  task automatic load_words(input logic [39:0] words [$]);
    clear_samples();
    foreach (words[index])
      samples[index] = {1'b0, words[index]};
    sample_count = words.size();
    pointer = 0;
    present_i();
  endtask

  function automatic logic [9:0] noise_value();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return 10'(noise_state[8:0]) - 10'd256;
  endfunction

  // DATA PINS
  task automatic present_i();
    if (noise_mode) begin
      adc_a_data = noise_value();
      adc_b_data = noise_value();
    end else if (sample_count == 0) begin
      adc_a_data = '0;
      adc_b_data = '0;
    end else begin
      if (pointer >= sample_count)
        fail("the case file is exhausted; the run needs a longer stimulus");
      adc_a_data = samples[pointer][39:30];
      adc_b_data = samples[pointer][19:10];
    end
  endtask

  task automatic present_q();
    if (noise_mode) begin
      adc_a_data = noise_value();
      adc_b_data = noise_value();
    end else if (sample_count == 0) begin
      adc_a_data = '0;
      adc_b_data = '0;
    end else begin
      adc_a_data = samples[pointer][29:20];
      adc_b_data = samples[pointer][9:0];
    end
  endtask

  // One sample, with I taken on the rising edge and Q on the falling edge
  task automatic one_cycle();
    adc_clk = 1'b1;
    cycles++;
    #(DATA_DELAY_NS);
    present_q();
    #(HALF_PERIOD_NS - DATA_DELAY_NS);
    adc_clk = 1'b0;
    #(DATA_DELAY_NS);
    if (!noise_mode && sample_count > 0)
      pointer++;
    present_i();
    #(HALF_PERIOD_NS - DATA_DELAY_NS);
  endtask

  always begin
    wait (request_run);
    clock_active = 1'b1;
    while (request_run)
      one_cycle();
    clock_active = 1'b0;
  end

  task automatic start();
    request_run = 1'b1;
    wait (clock_active);
  endtask

  // Returns with adc_clk low after a whole cycle.
  task automatic stop();
    request_run = 1'b0;
    wait (!clock_active);
  endtask

  task automatic run_cycles(input int count);
    if (clock_active)
      fail("run_cycles needs a stopped adc_clk");
    repeat (count)
      one_cycle();
  endtask

  task automatic set_noise(input bit enable);
    noise_mode = enable;
  endtask

endmodule
