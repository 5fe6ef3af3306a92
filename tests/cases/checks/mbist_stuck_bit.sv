// Holds one read data bit of survivor bank 0 at 0, a fault that the March test must report.
module mbist_stuck_bit;

  initial
    force cpmd_tb.dut.\u_core.u_trellis.u_survivor_memory.g_bank[0].u_bank.u_sram .A_DOUT[5] = 1'b0;

endmodule
