# CLOCKS
source [file join [file dirname [info script]] clocks_test.tcl]

# MODE
# scan_en follows test_en here, so the capture paths, the chains and the enable itself are
# timed at the tester's period.
source [file join [file dirname [info script]] test_mode.tcl]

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
