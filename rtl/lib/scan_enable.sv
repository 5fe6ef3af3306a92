// Scan enable gated by the TAP's test mode.
module scan_enable (
  input  logic test_en,
  input  logic test_mode,
  output logic scan_en
);

  (* keep *)
  sg13g2_and2_2 u_and (
    .A (test_en),
    .B (test_mode),
    .X (scan_en)
  );

endmodule
