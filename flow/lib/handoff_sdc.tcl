source [file join $::env(FLOW_DIR) $::env(DESIGN_NAME) setup.tcl]

# One session per mode, since constraints once read cannot be taken back. The mode's files are
# written out as one SDC that sources nothing.
read_db $::env(INPUT_DB)
foreach lib $corner_libs([lindex $corners 0]) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(OUTPUT_SDC)
