// Test-mode bypass multiplexer on a kit cell, so case analysis cuts the path it does not select.
module test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic test_mode,   // 1 selects test_in
  output logic out
);

  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0 (func_in),
    .A1 (test_in),
    .S  (test_mode),
    .X  (out)
  );

endmodule
