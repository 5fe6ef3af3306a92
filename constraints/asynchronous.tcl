# RESETS
# rst_n and trst_n are asserted asynchronously and released through each domain's reset
# synchronizer, or in test modes straight from the pin, so they are bounded to one core period.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# SPI
# The SPI pins are sampled on clk through two-flop synchronizers.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {spi_sck spi_cs_n spi_mosi}]
set_false_path -hold -from [get_ports {spi_sck spi_cs_n spi_mosi}]

# spi_miso changes one clk cycle after the synchronized falling SCK edge, and the master
# samples it half an SCK period later, so it is bounded instead of timed against a clock.
set_max_delay 7.2727 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# spi_cs_n rising releases spi_miso through the pad's enable without waiting for clk, so the
# master can select another slave at once. The pin-to-pin path through the enable gate gets the
# same one-period bound as the data path.
set_max_delay 7.2727 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# STATUS PINS
# lock and irq are levels that the board reads without a clock.
set_max_delay 7.2727 -ignore_clock_latency -to [get_ports {lock irq}]
set_false_path -hold -to [get_ports {lock irq}]

# TAP AND CORE
# MBIST_CTRL.RUN enters clk and the MBIST status enters tck through two-flop synchronizers.
# The status is held still once done is set, so its bits are read consistently.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
