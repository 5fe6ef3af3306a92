// Output multiplexer that hands one pin to a scan chain in test mode.
module scan_out_mux (
  input  logic func_in,
  input  logic test_mode,
  output logic pin_out
);

  // The scan input stays tied low until scan insertion connects the chain end to A1.
  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0 (func_in),
    .A1 (1'b0),
    .S  (test_mode),
    .X  (pin_out)
  );

endmodule
