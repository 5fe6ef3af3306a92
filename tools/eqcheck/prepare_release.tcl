lassign $argv golden candidate job_dir threads scan_outputs
set top cpmd_chip
file mkdir $job_dir/in $job_dir/hints

source [file join [file dirname [info script]] netlist_edits.tcl]

# The checker keeps pads as boxes, which would leave the scan enables free and the registers
# without their reset, so the pads of test_en and of both resets become wires on both sides.
set wired_pads {test_en rst_n trst_n}

# Synthesis names each register cell after its bit, followed by the kind of flip-flop
# ($_DFF_PN0_ and the like). Layout keeps these names.
proc registers {text} {
  set cells [dict create]
  foreach {whole bit kind} [regexp -all -inline {\n\s*sg13g2_\w+\s+\\?(\S+?)(\$_[A-Z0-9]+_[A-Z0-9]+_)\s} $text] {
    dict set cells $bit $bit$kind
  }
  return $cells
}

# NETLISTS
set text [cut_ports [pads_to_wires [read_text $golden] $wired_pads] $top $scan_outputs]
write_text $job_dir/in/golden.v $text
set golden_cells [registers $text]
set text [cut_ports [pads_to_wires [read_text $candidate] $wired_pads] $top $scan_outputs]
write_text $job_dir/in/candidate.v $text
set candidate_cells [registers $text]
unset text

# RENAMED REGISTERS
# Release 2.0 holds each rotating set of the trellis in a ring_set of its own, builds the output
# FIFO from one word per entry, and keeps the LMS references as {I, Q} words per iteration.
proc release_1_1_name {bit} {
  if {[regexp {^(.*\.u_path_metrics)\.g_set\[(\d)\]\.u_set\.ring\[(\d+)\]$} $bit -> path set index]} {
    return "$path.ring\[[expr {$set * 704 + $index}]\]"
  }
  if {[regexp {^(.*\.u_survivor_tail)\.g_set\[(\d)\]\.u_set\.ring\[(\d+)\]$} $bit -> path set index]} {
    return "$path.ring\[[expr {$set * 128 + $index}]\]"
  }
  if {[regexp {^(.*\.u_output_port)\.g_entry\[(\d)\]\.word\[(\d)\]$} $bit -> path entry index]} {
    return "$path.fifo\[$entry\]\[$index\]"
  }
  if {[regexp {^(.*\.u_error)\.reference_(even|odd)\[(\d+)\]$} $bit -> path iteration index]} {
    set iteration [expr {$iteration eq "odd"}]
    if {$index >= 10} {
      return "$path.reference_i\[$iteration\]\[[expr {$index - 10}]\]"
    }
    return "$path.reference_q\[$iteration\]\[$index\]"
  }
  return $bit
}

# REGISTER MAP
# Each 2.0 register is mapped onto its 1.1 register, one pair of words for each register of the
# source. Without the map the checker searches for the relation and runs out of time.
set lines [list chain "link A B"]
set groups [dict create]
set left [dict create {*}$golden_cells]
set unpaired {}
dict for {bit cell} $candidate_cells {
  set partner [release_1_1_name $bit]
  if {![dict exists $left $partner]} {
    lappend unpaired $bit
    continue
  }
  regexp {^(.*?)(\[\d+\])?$} $bit -> register
  dict lappend groups $register [list $cell [dict get $left $partner]]
  dict unset left $partner
}

set count 0
dict for {register pairs} $groups {
  set pairs [lsort -decreasing -dictionary -index 0 $pairs]
  lappend lines "word new$count = [join [lmap pair $pairs {string cat B:@q: [lindex $pair 0]}]]"
  lappend lines "word old$count = [join [lmap pair $pairs {string cat A:@q: [lindex $pair 1]}]]"
  lappend lines "map new$count = old$count"
  incr count
}

# A word of 1.1 registers, from the most significant bit down.
proc old_word {name bits} {
  global golden_cells
  return "word $name = [join [lmap bit $bits {string cat A:@q: [dict get $golden_cells $bit]}]]"
}

# INPUT BUFFER READ POINTERS
# 1.1 loads the Gray copy of the read pointer in every cycle, 2.0 only when the pointer moves. The
# two agree while the copy is the Gray code of the pointer, which holds from reset on.
foreach antenna {a b} {
  set path u_core.u_sample_buffer_$antenna
  set bits {8 7 6 5 4 3 2 1 0}
  lappend lines [old_word gray_$antenna [lmap bit $bits {string cat $path.rd_ptr_gray \[$bit\]}]]
  lappend lines [old_word binary_$antenna [lmap bit $bits {string cat $path.rd_ptr \[$bit\]}]]
  lappend lines "inv gray_$antenna == (binary_$antenna ^ (binary_$antenna >> 1))"
}

# TRELLIS SET LOADS
# 2.0 registers the enable of each set a cycle early, so its set load equals the 1.1 enable from
# reset on.
set path u_core.u_trellis
lappend lines [old_word front [lmap bit {4 3 2 1 0} {string cat $path.front \[$bit\]}]]
lappend lines [old_word read_set [list $path.read_set]]
lappend lines [old_word write_active [list $path.write_active]]
lappend lines "word set_load = B:@q:[dict get $candidate_cells $path.set_load\[1\]] B:@q:[dict get $candidate_cells $path.set_load\[0\]]"
set reading "(front >= 5'd9 & front <= 5'd24)"
lappend lines "map set_load = {($reading & read_set) | (write_active & ~read_set), ($reading & ~read_set) | (write_active & read_set)}"
set unpaired [lsearch -all -inline -not -glob $unpaired $path.set_load*]

# Every register of both releases must be in the map, or the rename rules above are stale.
if {[llength $unpaired] || [dict size $left]} {
  puts stderr "registers without partner, 2.0: [lrange $unpaired 0 9]"
  puts stderr "registers without partner, 1.1: [lrange [dict keys $left] 0 9]"
  exit 1
}
write_text $job_dir/hints/release.lec [join $lines \n]\n

# JOB
# Both sides are netlists, so an x of the 1.1 RTL is already settled and no hint is refused. Scan
# is held off by test_en, and a clock gate stands for the enable of its flip-flops. The three
# clocks are asynchronous, so the rule against new pulses is off.
set handle [open $job_dir/$top.yaml w]
puts $handle "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $handle "verilog_design1_top: '$top'"
puts $handle "verilog_design2_top: '$top'"
puts $handle "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $handle "mode: replace"
puts $handle "clock_gates: as_enables"
puts $handle "reset: {rst_n: 0, trst_n: 0}"
puts $handle "reset_cycles: 4"
puts $handle "clock: \['clk', 'adc_clk', 'tck'\]"
puts $handle "control_rule: off"
puts $handle "constants: {test_en: 0}"
puts $handle "hints: \['hints/release.lec'\]"
puts $handle "report_json: report.json"
puts $handle "log_file: eqcheck.log"
puts $handle "threads: $threads"
puts $handle "budget_wall_s: 7200"
close $handle
