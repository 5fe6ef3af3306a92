/ u_pad_spi_miso (/,/;/s/\.c2p_en([^)]*)/.c2p_en()/
