# CLOCKS
source constraints/clocks_test.tcl

# MODE
source constraints/test_mode.tcl
# Shift holds scan_en high, so only the chains are timed between the tester's clock edges.
set_case_analysis 1 [get_pins u_core.u_clock_reset.u_scan_enable.u_and/X]

# ENVIRONMENT
source constraints/environment.tcl

# PORTS
source constraints/ports_scan.tcl
source constraints/ports_tap.tcl

# ASYNCHRONOUS PINS
source constraints/asynchronous.tcl
