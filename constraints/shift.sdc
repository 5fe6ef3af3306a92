# CLOCKS
source [file join [file dirname [info script]] clocks_test.tcl]

# MODE
source [file join [file dirname [info script]] test_mode.tcl]
# Shift holds scan_en high, so only the chains are timed between the tester's clock edges.
set_case_analysis 1 [get_pins u_core.u_clock_reset.u_scan_enable.u_and/X]

# ENVIRONMENT
source [file join [file dirname [info script]] environment.tcl]

# PORTS
source [file join [file dirname [info script]] ports_scan.tcl]
source [file join [file dirname [info script]] ports_tap.tcl]

# ASYNCHRONOUS PINS
source [file join [file dirname [info script]] asynchronous.tcl]

# The tester holds spi_cs_n high through scan test, so the enable of the spi_miso pad stays low
# and no path through it switches in this mode.
set_false_path -through [get_pins u_pad_spi_miso/c2p_en]
