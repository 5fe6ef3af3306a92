/g_scan_out\[0\]\.u_scan_out_mux\.u_mux /{n;s/\.A1([^)]*)/.A1(_0543_)/}
