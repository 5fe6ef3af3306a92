# CLOCKS
source constraints/clocks_test.tcl

# MODE
# scan_en follows test_en here, so the capture paths, the chains and the enable itself are
# timed at the tester's period.
source constraints/test_mode.tcl

# ENVIRONMENT
source constraints/environment.tcl

# PORTS
source constraints/ports_scan.tcl
source constraints/ports_tap.tcl

# ASYNCHRONOUS PINS
source constraints/asynchronous.tcl
