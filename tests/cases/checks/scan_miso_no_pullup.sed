/^ *pullup (spi_miso);$/d
