lassign $argv netlist golden job_dir threads
set top cpmd_chip
set scan_outputs {out_data}
file mkdir $job_dir/in

source [file join [file dirname [info script]] netlist_edits.tcl]

# The golden is either the reference that synthesis writes from the RTL, which comes with a list
# of its black boxes, or a netlist of the flow.
set reference [file exists $golden.boxes]

# NETLISTS
# The scan outputs share out_data with the output word, so they leave the netlist's copy as they
# leave the reference. The test_en pad becomes a wire on both sides, so holding the port low holds
# every scan enable of the placed netlist low.
write_text $job_dir/in/net.v [pads_to_wires [cut_ports [read_text $netlist] $top $scan_outputs] test_en]
if {$reference} {
  write_text $job_dir/in/ref.v [pads_to_wires [read_text $golden] test_en]
  file copy -force $golden.boxes $job_dir/in/ref.v.boxes
} else {
  write_text $job_dir/in/ref.v [pads_to_wires [cut_ports [read_text $golden] $top $scan_outputs] test_en]
}

# REFERENCE FINDINGS
# An x, undriven net or full case in the RTL may take any value that serves.
set golden_x free
if {[file exists $golden.findings]} {
  set handle [open $golden.findings]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      set golden_x dont_care
    }
  }
  close $handle
}

# The real pad library gives each pad its function, so test_en reaches scan_en through its pad
# and holds the scan enables of the placed netlist low; netlist_edits.tcl lists the libraries.

# JOB
# Scan is held off by test_en, which gates scan_en. The three clocks are asynchronous, so the
# rule against new pulses on crossings is off and the crossings are left to sign-off.
set handle [open $job_dir/$top.yaml w]
if {$reference} {
  puts $handle "input_paths:"
  puts $handle "  - \['in/ref.v', 'in/ref.v.boxes'\]"
  puts $handle "  - \['in/net.v', 'in/ref.v.boxes'\]"
} else {
  puts $handle "input_paths: \['in/ref.v', 'in/net.v'\]"
}
puts $handle "verilog_design1_top: '$top'"
puts $handle "verilog_design2_top: '$top'"
puts $handle "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $handle "mode: replace"
if {$reference} {
  puts $handle "golden_x: $golden_x"
  puts $handle "coarse_cells: true"
}
puts $handle "clock: \['clk', 'adc_clk', 'tck'\]"
puts $handle "control_rule: off"
puts $handle "constants: {test_en: 0}"
puts $handle "report_json: report.json"
puts $handle "log_file: eqcheck.log"
puts $handle "threads: $threads"
puts $handle "budget_wall_s: 3000"
close $handle
