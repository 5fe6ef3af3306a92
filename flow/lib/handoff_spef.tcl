set input [open $spef_in]
set output [open $spef_out w]
fconfigure $input -buffersize 1048576
fconfigure $output -buffersize 1048576
set physical_pin "^\\*I (\\S+) .*\\*D ([join $physical_cells |])\$"
set net_lines {}
set converted 0

while {[gets $input line] >= 0} {
  if {$net_lines eq {} && ![string match {\*D_NET *} $line]} {
    puts $output $line
    continue
  }
  lappend net_lines $line
  if {$line ne "*END"} {
    continue
  }
  set block [join $net_lines \n]
  set net_lines {}
  if {![regexp -line -- $physical_pin $block]} {
    puts $output $block
    continue
  }

  # NET WITH A PHYSICAL CELL
  set net [lindex [split [lindex [split $block \n] 0]] 1]
  set net_pattern [regsub -all {\W} $net {\\&}]
  set last_index 0
  foreach {match index} [regexp -all -inline -- "$net_pattern:(\\d+)\\M" $block] {
    set last_index [expr {max($last_index, $index)}]
  }
  set kept {}
  set renames {}
  foreach row [split $block \n] {
    if {[regexp -- $physical_pin $row -> node]} {
      lappend renames $node "$net:[incr last_index]"
      incr converted
    } else {
      lappend kept $row
    }
  }
  set kept [join $kept \n]
  foreach {node internal} $renames {
    set node_pattern [regsub -all {\W} $node {\\&}]
    set kept [regsub -all -- "(^|\\s)${node_pattern}(?=\\s|\$)" $kept "\\1$internal"]
  }
  puts $output $kept
}

close $input
close $output
if {$net_lines ne {}} {
  error "$spef_in ends inside a net"
}
puts "SPEF for the netlist: $converted pins of physical cells made internal nodes"
