// Drives the chip netlist one tester cycle at a time and writes each cycle as a row of the pattern file.
`timescale 1ns / 1ps

module pattern_writer
  import tester_pins::*;
#(
  parameter real PERIOD_NS = 50.0,
  parameter real STROBE_NS = 40.0,
  parameter real RISE_NS = 25.0,       // pulse pins: high from RISE_NS to FALL_NS in a cycle with a 1
  parameter real FALL_NS = 50.0,
  parameter real FREE_CLOCK_NS = 0.0,  // clk runs freely at this period, or is a pulse pin when 0
  parameter real FREE_PHASE_NS = 0.0,
  parameter int  TCK_CYCLES = 1        // tester cycles per TCK period
) ();

  logic [INPUTS-1:0]  drive;
  wire  [OUTPUTS-1:0] sense;

  chip_socket u_socket (
    .drive (drive),
    .sense (sense)
  );

  // ROW STATE
  // Initialized in the declarations, because the benches set them from time 0 on.
  logic [INPUTS-1:0]  level = '0;      // input values of the next row
  bit   [INPUTS-1:0]  pulsed = '0;     // inputs given as pulses
  bit   [OUTPUTS-1:0] strobed = '0;    // outputs compared in the next row
  logic [OUTPUTS-1:0] sampled;         // outputs at the strobe of the last row
  bit   [OUTPUTS-1:0] released = '0;   // outputs released by the chip at that strobe
  int                 file = 0;
  int                 rows = 0;
  int                 strobes = 0;
  int                 errors = 0;
  logic               free_clock = 1'b0;

  initial
    drive = '0;

  // FREE-RUNNING CORE CLOCK
  if (FREE_CLOCK_NS > 0.0) begin : g_free_clock
    initial begin
      #(FREE_PHASE_NS);
      forever begin
        free_clock = 1'b1;
        #(FREE_CLOCK_NS / 2.0);
        free_clock = 1'b0;
        #(FREE_CLOCK_NS / 2.0);
      end
    end
  end

  always @(free_clock)
    if (FREE_CLOCK_NS > 0.0)
      drive[CLK] = free_clock;

  // RELEASED OUTPUTS
  // A reference TAP follows trst_n, TMS and the TCK pulses. tdo is expected released at a strobe
  // unless the last falling TCK edge found the TAP in Shift-IR or Shift-DR, and spi_miso while
  // spi_cs_n is high or rst_n low. The reference skips the two TCK edges of the trst_n
  // synchronizer, so the benches hold TMS high over them.
  `include "../tap_states.svh"

  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit         tdo_enabled = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (row %0d)", message, rows);
  endfunction

  // FILE
  function automatic string pin_list(input bit outputs);
    string text;
    text = "";
    if (outputs) begin
      text = {text, " ", output_name(TDO)};
      for (int bit_number = 7; bit_number >= 0; bit_number--)
        text = {text, " ", output_name(OUT_DATA + bit_number)};
      for (int index = OUT_VALID; index < OUTPUTS; index++)
        text = {text, " ", output_name(index)};
    end else begin
      for (int index = 0; index < ADC_A_DATA; index++)
        if (!(index == CLK && FREE_CLOCK_NS > 0.0))
          text = {text, " ", input_name(index)};
      for (int bit_number = 9; bit_number >= 0; bit_number--)
        text = {text, " ", input_name(ADC_A_DATA + bit_number)};
      for (int bit_number = 9; bit_number >= 0; bit_number--)
        text = {text, " ", input_name(ADC_B_DATA + bit_number)};
    end
    return text;
  endfunction

  task automatic open_file(input string path, input string title);
    if (!pulsed[TCK])
      fail("tck must be a pulse pin, which the reference TAP follows");
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("BENCH FAIL: cannot write %s", path);
      $finish;
    end
    $fdisplay(file, "# %s", title);
    $fdisplay(file, "# strobes: L low, H high, Z released (high impedance, no pull-up), X not compared");
    $fdisplay(file, "period %.4f", PERIOD_NS);
    $fdisplay(file, "strobe %.4f", STROBE_NS);
    for (int index = 0; index < INPUTS; index++)
      if (pulsed[index])
        $fdisplay(file, "pulse %s %.4f %.4f", input_name(index), RISE_NS, FALL_NS);
    if (FREE_CLOCK_NS > 0.0)
      $fdisplay(file, "free %s %.4f", input_name(CLK), FREE_CLOCK_NS);
    $fdisplay(file, "inputs%s", pin_list(1'b0));
    $fdisplay(file, "outputs%s", pin_list(1'b1));
    $fdisplay(file, "vectors");
  endtask

  task automatic close_file();
    $fdisplay(file, "end");
    $fclose(file);
    $display("pattern written: %0d rows, %0d strobes", rows, strobes);
  endtask

  function automatic void label(input string text);
    $fdisplay(file, "# %s", text);
  endfunction

  function automatic string row_text();
    string text;
    text = "";
    for (int index = 0; index < ADC_A_DATA; index++) begin
      if (index == CLK && FREE_CLOCK_NS > 0.0)
        continue;
      if (index == TCK || index == TEST_EN || index == CLK || index == SPI_SCK)
        text = {text, " "};
      text = {text, level[index] ? "1" : "0"};
    end
    text = {text, " "};
    for (int bit_number = 9; bit_number >= 0; bit_number--)
      text = {text, level[ADC_A_DATA + bit_number] ? "1" : "0"};
    text = {text, " "};
    for (int bit_number = 9; bit_number >= 0; bit_number--)
      text = {text, level[ADC_B_DATA + bit_number] ? "1" : "0"};
    text = {text, "  "};
    for (int position = 0; position < OUTPUTS; position++) begin
      int index;
      index = position == 0 ? TDO : position <= 8 ? OUT_DATA + 8 - position : position;
      if (position == 1 || position == 9)
        text = {text, " "};
      text = {text, !strobed[index] ? "X" : released[index] ? "Z" : sampled[index] ? "H" : "L"};
    end
    return text;
  endfunction

  // ONE TESTER CYCLE
  // Inputs change at the start of the cycle, pulse pins rise and fall inside it, and the outputs
  // are sampled at the strobe.
  task automatic row();
    for (int index = 0; index < INPUTS; index++)
      if (!(index == CLK && FREE_CLOCK_NS > 0.0))
        drive[index] = pulsed[index] ? 1'b0 : level[index];
    if (!level[TRST_N]) begin
      tap_state = TEST_LOGIC_RESET;
      tdo_enabled = 1'b0;
    end
    fork
      begin
        #(RISE_NS);
        for (int index = 0; index < INPUTS; index++)
          if (pulsed[index] && level[index])
            drive[index] = 1'b1;
        if (level[TCK] && level[TRST_N])
          tap_state = next_state(tap_state, level[TMS]);
      end
      begin
        #(FALL_NS);
        for (int index = 0; index < INPUTS; index++)
          if (pulsed[index])
            drive[index] = 1'b0;
        if (level[TCK] && level[TRST_N])
          tdo_enabled = tap_state == SHIFT_IR || tap_state == SHIFT_DR;
      end
      begin
        #(STROBE_NS);
        sampled = sense;
        released = '0;
        released[TDO] = !tdo_enabled;
        released[SPI_MISO] = level[SPI_CS_N] || !level[RST_N];
        for (int index = 0; index < OUTPUTS; index++)
          if (strobed[index]) begin
            strobes++;
            if (released[index] && sampled[index] !== 1'bz)
              fail($sformatf("%s is %b at a strobe, where the chip releases it", output_name(index), sampled[index]));
            if (!released[index] && sampled[index] !== 1'b0 && sampled[index] !== 1'b1)
              fail($sformatf("%s is %b at a strobe", output_name(index), sampled[index]));
          end
      end
      #(PERIOD_NS);
    join
    if (file != 0)
      $fdisplay(file, "%s", row_text());
    rows++;
  endtask

  task automatic idle(input int count);
    repeat (count)
      row();
  endtask

  // TAP
  // TMS and TDI are held over all tester cycles of one TCK period, with the pulse in the first.
  task automatic tap_clock(input logic select, input logic data, input bit strobe_tdo, output logic tdo);
    level[TMS] = select;
    level[TDI] = data;
    for (int cycle = 0; cycle < TCK_CYCLES; cycle++) begin
      level[TCK] = cycle == 0;
      strobed[TDO] = strobe_tdo && cycle == 0;
      row();
      if (cycle == 0)
        tdo = sampled[TDO];
    end
    level[TCK] = 1'b0;
  endtask

  task automatic tap_clocks(input logic select, input int count, input bit strobe_tdo);
    logic unused;
    repeat (count)
      tap_clock(select, 1'b0, strobe_tdo, unused);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR back to Run-Test/Idle. Bits shift least
  // significant first, and the bits set in the mask are strobed on TDO.
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          input logic [63:0] mask, input bit strobe_tdo, output logic [63:0] data_out);
    data_out = '0;
    tap_clocks(1'b1, instruction ? 2 : 1, strobe_tdo);
    tap_clocks(1'b0, 2, strobe_tdo);
    for (int bit_number = 0; bit_number < length; bit_number++)
      tap_clock(bit_number == length - 1, data_in[bit_number], strobe_tdo && mask[bit_number],
                data_out[bit_number]);
    tap_clocks(1'b1, 1, strobe_tdo);
    tap_clocks(1'b0, 1, strobe_tdo);
  endtask

endmodule
