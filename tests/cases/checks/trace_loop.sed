/g_scan_out\[0\]\.u_scan_out_mux\.u_mux /{N;N;N;s/\.A1([^)]*)\(.*\)\.X(\([^)]*\))/.A1(\2)\1.X(\2)/}
