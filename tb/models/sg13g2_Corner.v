// Simulation view of the pad ring's corner cell, which has supply pins only.
module sg13g2_Corner (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
