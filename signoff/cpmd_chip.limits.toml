# Sintaluta-CPMD chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                   # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 1.6               # 2% per rail at 1.25 times the sustained-workload power

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"  # core grid and ring on TopMetal1 and TopMetal2

[decks]
density = true                  # the chip is filled

[timing]
max_delay_ns = 7.2727           # crossings and asynchronous inputs: one core period

# CLOCKS BY MODE
[[timing.clock]]
name = ["clk", "adc_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_div4", "out_clk"]
modes = ["shift", "capture"]
period_ns = 160.0
uncertainty_ns = [0.05, 4.8]
optional = true

[[timing.clock]]
name = ["clk_div4", "out_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 29.0909
uncertainty_ns = [0.05, 0.8727]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "tap"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 90.0
uncertainty_ns = [0.05, 2.7]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# PORT BUDGETS BY MODE
[[timing.port]]
name = ["adc_a_data*", "adc_b_data*", "test_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["adc_a_data*", "adc_b_data*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 20.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "mbist", "tap"]
output_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "shift", "capture", "mbist", "tap"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
load_ff = 9000.0                # tdo and spi_miso: tri-state pads are characterised to 10 pF, own pin and bond pad included

[[timing.port]]
name = ["out_data*", "out_valid", "out_clk", "lock", "irq"]
modes = ["func", "shift", "capture", "mbist", "tap"]
load_ff = 10000.0               # board load on the always-driven outputs

# GOALS
[[goal]]
figure = "bench_symbol_cycles"  # FIGURE symbol_cycles: core cycles per symbol, engine not starved
max = 24.0

[[goal]]
figure = "bench_mbist_cycles"   # FIGURE mbist_cycles: core cycles from MBIST start to done
max = 29999

[[goal]]
figure = "die_area_um2"         # outline fixed at RTL freeze: 2692 um square die around the 1905.12 um core from 56% utilization
max = 7246900
