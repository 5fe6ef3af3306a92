lassign $argv netlist reference job_dir threads
set top cpmd_chip
set scan_outputs {out_data}
file mkdir $job_dir/in

# CANDIDATE
# The scan outputs share out_data with the output word, so they leave the netlist's copy as
# they leave the reference, together with their pads.
set handle [open $netlist]
set text [read $handle]
close $handle
foreach port $scan_outputs {
  # The port may stand last in the header, where its comma comes before it.
  if {![regsub "(module\\s+$top\\s*\\(\[^;\]*?)\\m$port\\M\\s*," $text {\1} text]} {
    regsub "(module\\s+$top\\s*\\(\[^;\]*?),\\s*\\m$port\\M(\\s*\\))" $text {\1\2} text
  }
  regsub "\\moutput(\\s+(?:wire\\s+)?\\\[\[^\]\]*\\\])\\s+$port\\s*;" $text "wire\\1 $port;" text
  regsub -all "\\n\\s*\[^\\s;\]+\\s+\[^\\s;\]+\\s*\\(\[^;\]*\\.pad\\(\\s*$port\\\[\[^;\]*\\);" $text "" text
}
# The checker keeps pads as boxes, which would leave scan_en free in the placed netlist. The
# test_en pad becomes a wire on both sides, so holding the port low holds every scan enable low.
proc pad_to_wire {text} {
  if {![regexp {\n\s*sg13g2_IOPadIn\s+u_pad_test_en\s*\(([^;]*)\);} $text whole pins]} {
    error "no test_en pad in the netlist"
  }
  regexp {\.p2c\(\s*([^)\s]+)\s*\)} $pins -> net
  return [string map [list $whole "\n  assign $net = test_en;"] $text]
}
set text [pad_to_wire $text]

set handle [open $job_dir/in/net.v w]
puts -nonewline $handle $text
close $handle

set handle [open $reference]
set golden [read $handle]
close $handle
set golden [pad_to_wire $golden]
set handle [open $job_dir/in/ref.v w]
puts -nonewline $handle $golden
close $handle
file copy -force $reference.boxes $job_dir/in/ref.v.boxes

# REFERENCE FINDINGS
# An x, undriven net or full case in the RTL may take any value that serves.
set golden_x free
if {[file exists $reference.findings]} {
  set handle [open $reference.findings]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      set golden_x dont_care
    }
  }
  close $handle
}

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The real pad library gives each pad its function, so test_en reaches scan_en through its pad
# and holds the scan enables of the placed netlist low.
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# JOB
# Scan is held off by test_en, which gates scan_en. The three clocks are asynchronous, so the
# rule against new pulses on crossings is off and the crossings are left to sign-off.
set handle [open $job_dir/$top.yaml w]
puts $handle "input_paths:"
puts $handle "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $handle "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $handle "verilog_design1_top: '$top'"
puts $handle "verilog_design2_top: '$top'"
puts $handle "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $handle "mode: replace"
puts $handle "golden_x: $golden_x"
puts $handle "coarse_cells: true"
puts $handle "clock: \['clk', 'adc_clk', 'tck'\]"
puts $handle "control_rule: off"
puts $handle "constants: {test_en: 0}"
puts $handle "report_json: report.json"
puts $handle "log_file: eqcheck.log"
puts $handle "threads: $threads"
puts $handle "budget_wall_s: 3000"
close $handle
