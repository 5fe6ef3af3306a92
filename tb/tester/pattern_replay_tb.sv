// Applies a cycle-table pattern file to the chip netlist and compares every strobe.
`timescale 1ns / 1ps

module pattern_replay_tb;
  import tester_pins::*;

  localparam int MAX_PULSED = 4;
  localparam int REPORTED = 10;

  logic [INPUTS-1:0]  drive = '0;
  wire  [OUTPUTS-1:0] sense;

  chip_socket u_socket (
    .drive (drive),
    .sense (sense)
  );

  // FILE HEADER
  real     period_ns = 0.0;
  real     strobe_ns = -1.0;
  real     rise_ns [INPUTS];
  real     fall_ns [INPUTS];
  bit      pulsed [INPUTS];
  real     free_period_ns = 0.0;
  int      free_pin = -1;
  int      input_columns [$];
  int      output_columns [$];

  // RESULTS
  int      rows = 0;
  int      strobes = 0;
  int      released_strobes = 0;
  int      mismatches = 0;
  int      line_number = 0;
  string   path;

  function automatic void stop(input string message);
    $display("BENCH FAIL: %s:%0d: %s", path, line_number, message);
    $error("pattern file");
    $finish;
  endfunction

  function automatic void split(input string line, ref string words [$]);
    int start;
    words = {};
    start = -1;
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == " " || line[index] == "\t" || line[index] == "\n" ||
          line[index] == 8'd13) begin
        if (start >= 0)
          words.push_back(line.substr(start, index - 1));
        start = -1;
      end else if (start < 0) begin
        start = index;
      end
    end
  endfunction

  function automatic int input_index(input string name);
    for (int index = 0; index < INPUTS; index++)
      if (input_name(index) == name)
        return index;
    stop($sformatf("unknown input %s", name));
    return -1;
  endfunction

  function automatic int output_index(input string name);
    for (int index = 0; index < OUTPUTS; index++)
      if (output_name(index) == name)
        return index;
    stop($sformatf("unknown output %s", name));
    return -1;
  endfunction

  // FREE-RUNNING CLOCK
  // The phase against the cycle grid comes from +clock_phase_ns, so a run can show that the
  // strobes do not depend on it.
  real phase_ns = 0.0;
  bit  free_running = 1'b0;

  initial begin
    wait (free_running);
    #(phase_ns);
    forever begin
      drive[free_pin] = 1'b1;
      #(free_period_ns / 2.0);
      drive[free_pin] = 1'b0;
      #(free_period_ns / 2.0);
    end
  end

  // ONE TESTER CYCLE
  task automatic apply(input string row);
    logic [INPUTS-1:0] level;
    string             expect_text;
    level = drive;
    for (int column = 0; column < input_columns.size(); column++) begin
      int index;
      index = input_columns[column];
      if (row[column] != "0" && row[column] != "1")
        stop($sformatf("'%s' is not 0 or 1 for input %s", string'(row[column]), input_name(index)));
      level[index] = row[column] == "1";
    end
    expect_text = row.substr(input_columns.size(), row.len() - 1);
    for (int column = 0; column < output_columns.size(); column++)
      if (expect_text[column] != "L" && expect_text[column] != "H" && expect_text[column] != "Z" &&
          expect_text[column] != "X")
        stop($sformatf("'%s' is not L, H, Z or X for output %s", string'(expect_text[column]),
                       output_name(output_columns[column])));

    foreach (input_columns[column]) begin
      int index;
      index = input_columns[column];
      drive[index] = pulsed[index] ? 1'b0 : level[index];
    end
    fork
      for (int index = 0; index < INPUTS; index++)
        if (pulsed[index] && level[index])
          fork
            automatic int pin = index;
            begin
              #(rise_ns[pin]);
              drive[pin] = 1'b1;
              #(fall_ns[pin] - rise_ns[pin]);
              drive[pin] = 1'b0;
            end
          join_none
      // The socket has no pull-up, as on the tester, so a released pad reads z.
      begin
        #(strobe_ns);
        for (int column = 0; column < output_columns.size(); column++) begin
          int   index;
          logic wanted;
          index = output_columns[column];
          if (expect_text[column] == "X")
            continue;
          wanted = expect_text[column] == "H" ? 1'b1 : expect_text[column] == "L" ? 1'b0 : 1'bz;
          strobes++;
          if (expect_text[column] == "Z")
            released_strobes++;
          if (sense[index] !== wanted) begin
            mismatches++;
            if (mismatches <= REPORTED)
              $display("BENCH FAIL: %s:%0d: row %0d, %s is %b, expected %s", path, line_number, rows,
                       output_name(index), sense[index], string'(expect_text[column]));
          end
        end
      end
      #(period_ns);
    join
    wait fork;
    rows++;
  endtask

  // SEQUENCE
  initial begin
    int    file;
    string line;
    string words [$];
    bit    in_vectors;
    bit    ended;
    bit    covered_inputs [INPUTS];
    bit    covered_outputs [OUTPUTS];

    for (int index = 0; index < INPUTS; index++) begin
      pulsed[index] = 1'b0;
      rise_ns[index] = 0.0;
      fall_ns[index] = 0.0;
      covered_inputs[index] = 1'b0;
    end
    for (int index = 0; index < OUTPUTS; index++)
      covered_outputs[index] = 1'b0;
    if (!$value$plusargs("pattern=%s", path)) begin
      $display("BENCH FAIL: no +pattern=FILE");
      $finish;
    end
    void'($value$plusargs("clock_phase_ns=%f", phase_ns));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot read %s", path);
      $finish;
    end

    in_vectors = 1'b0;
    ended = 1'b0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      if (ended)
        stop("text after 'end'");
      if (in_vectors) begin
        string row;
        if (words[0] == "end") begin
          ended = 1'b1;
          continue;
        end
        row = "";
        foreach (words[index])
          row = {row, words[index]};
        if (row.len() != input_columns.size() + output_columns.size())
          stop($sformatf("%0d columns, the header gives %0d", row.len(),
                         input_columns.size() + output_columns.size()));
        apply(row);
        continue;
      end
      case (words[0])
        "period":  period_ns = words[1].atoreal();
        "strobe":  strobe_ns = words[1].atoreal();
        "pulse": begin
          int index;
          if (words.size() != 4)
            stop("a pulse line is 'pulse PIN RISE FALL'");
          index = input_index(words[1]);
          pulsed[index] = 1'b1;
          rise_ns[index] = words[2].atoreal();
          fall_ns[index] = words[3].atoreal();
        end
        "free": begin
          if (words.size() != 3)
            stop("a free line is 'free PIN PERIOD'");
          free_pin = input_index(words[1]);
          free_period_ns = words[2].atoreal();
          covered_inputs[free_pin] = 1'b1;
        end
        "inputs":
          for (int word = 1; word < words.size(); word++) begin
            input_columns.push_back(input_index(words[word]));
            covered_inputs[input_columns[$]] = 1'b1;
          end
        "outputs":
          for (int word = 1; word < words.size(); word++) begin
            output_columns.push_back(output_index(words[word]));
            covered_outputs[output_columns[$]] = 1'b1;
          end
        "vectors": begin
          if (period_ns <= 0.0 || strobe_ns < 0.0 || strobe_ns >= period_ns)
            stop("the period and strobe must be given, with the strobe inside the period");
          for (int index = 0; index < INPUTS; index++) begin
            if (!covered_inputs[index])
              stop($sformatf("input %s is neither a column nor a free clock", input_name(index)));
            if (pulsed[index] && (rise_ns[index] < 0.0 || fall_ns[index] <= rise_ns[index] ||
                                  fall_ns[index] > period_ns))
              stop($sformatf("the pulse of %s does not fit the period", input_name(index)));
          end
          for (int index = 0; index < OUTPUTS; index++)
            if (!covered_outputs[index])
              stop($sformatf("output %s is not a column", output_name(index)));
          in_vectors = 1'b1;
          if (free_pin >= 0)
            free_running = 1'b1;
        end
        default:
          stop($sformatf("unknown keyword %s", words[0]));
      endcase
    end
    $fclose(file);

    if (!ended)
      stop("the file ends without 'end'");
    $display("replayed %0d rows of %s at %.1f ns%s: %0d strobes, %0d of them released, %0d mismatches", rows, path,
             period_ns, free_pin >= 0 ? $sformatf(", %s phase %.2f ns", input_name(free_pin), phase_ns) : "", strobes,
             released_strobes, mismatches);
    if (mismatches == 0 && strobes > 0)
      $display("BENCH PASS");
    else
      $error("the replay failed: %0d of %0d strobes", mismatches, strobes);
    $finish;
  end

endmodule
