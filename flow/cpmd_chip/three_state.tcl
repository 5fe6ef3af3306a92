# RELEASE BY PIN
# The model knows only the chip's pins. tdo is also released in every TAP state but Shift-IR and
# Shift-DR, and spi_miso until the synchronized select follows spi_cs_n low and while rst_n is
# low, which the interface document states.
set three_state_release(tdo) {!trst_n}
set three_state_release(spi_miso) {spi_cs_n}
