// Tail symbol of every survivor for the per-survivor branch terms, in two rotating sets.
module survivor_tail (
  input  logic            clk,
  input  logic            rst_dp_n,
  input  logic            read_set,
  input  logic            read_active,
  input  logic [1:0]      set_load,
  output logic [3:0][1:0] tail,
  input  logic            write_parity,
  input  logic [3:0][1:0] decision,
  input  logic            scan_en
);

  logic [1:0][3:0][1:0] head;                      // [set][b]

  // TAIL SETS
  // Same order as the path metrics. A decision enters its set in the cycle after its
  // add-compare-select and is read in the next symbol, at least 9 cycles later.
  for (genvar set = 0; set < 2; set++) begin : g_set
    ring_set #(
      .WIDTH (2)
    ) u_set (
      .clk          (clk),
      .rst_dp_n     (rst_dp_n),
      .load         (set_load[set]),
      .reading      (read_active && read_set == 1'(set)),
      .write_parity (write_parity),
      .write_data   (decision),
      .head         (head[set]),
      .scan_en      (scan_en)
    );
  end

  assign tail = head[read_set];

endmodule
