/ u_pad_tdo (/,/;/s/\.c2p_en([^)]*)/.c2p_en(1'b1)/
