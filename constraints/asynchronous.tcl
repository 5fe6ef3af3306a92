# RESETS
# rst_n and trst_n are asserted asynchronously and released through each domain's reset
# synchronizer, or in test modes straight from the pin, so they are bounded to one core period.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# SPI
# The SPI pins are sampled on clk through two-flop synchronizers.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {spi_cs_n spi_mosi}]
set_false_path -hold -from [get_ports {spi_sck spi_cs_n spi_mosi}]

# SCK TO MISO
# spi_miso follows a falling SCK edge by the input pad, up to one core period until the first
# synchronizer stage takes the edge, three core cycles and the MISO register's path to the pad.
# The interface allows five core periods from pad to pad, so the two pad paths share one period:
# 1.85 ns for spi_sck with the stage's setup time and 5.4227 ns from the MISO register's clock
# pin to spi_miso. The shares leave out each register's clock arrival and the clock's setup
# uncertainty, and the clock report checks that the MISO register's clock comes no later than
# the stage's by more than the two paths' slack less that uncertainty.
set_max_delay 1.85 -ignore_clock_latency -from [get_ports spi_sck]
set_max_delay 5.4227 -ignore_clock_latency -through [get_pins u_pad_spi_miso/c2p] -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# The pad enable of spi_miso rises three core cycles after spi_cs_n falls, eight SCK edges
# before the first data bit, so its path from the select register keeps a whole period.
set_max_delay 7.2727 -ignore_clock_latency -through [get_pins u_pad_spi_miso/c2p_en] -to [get_ports spi_miso]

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
