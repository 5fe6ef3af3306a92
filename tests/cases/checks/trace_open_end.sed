/g_scan_out\[3\]\.u_scan_out_mux\.u_mux /{n;s/\.A1([^)]*)/.A1(1'b0)/}
