source [file join [file dirname [info script]] netlist.tcl]
set result_prefix "liberty $::env(CORNER)"
source [file join [file dirname [info script]] result.tcl]

# TIMING MODEL
if {[catch {read_liberty $::env(LIBERTY)} message]} {
  result 0 read $message
  exit 1
}
set cells [get_lib_cells -quiet */$design_name]
if {[llength $cells] != 1} {
  result 0 read "[llength $cells] cells named $design_name in $::env(LIBERTY)"
  exit 1
}
set cell [lindex $cells 0]
result 1 read "cell [get_full_name $cell]"

# PORTS
set model_pins [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
# An output driven by a three-state pad must be three-state in the model too.
set missing {}
set turned {}
set three_state {}
set ports [get_ports *]
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {$direction eq "output" && [get_property $pin direction] eq "tristate"} {
      set direction tristate
      lappend three_state $name
    }
  }
  if {![dict exists $model_pins $name]} {
    lappend missing $name
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend turned "$name [dict get $model_pins $name]"
  }
}
result [expr {[llength $missing] == 0 && [llength $turned] == 0}] ports \
  "[expr {[llength $ports] - [llength $missing]}] of [llength $ports] netlist ports in the model; missing: [listed $missing]; wrong direction: [listed $turned]; three-state: [listed $three_state]"

# ARCS
# Each arc is kept as its end pin, its clock or start pin and its kind.
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from eq "NULL"} {
    continue
  }
  set kind [string map {{Reg Clk to Q} clock_to_output} [$arc_set role]]
  dict lappend arcs [[$arc_set to] name] [list [$from name] $kind]
}

# PORT BUDGETS
# The model was written from one mode's constraints, whose input and output delays are taken from
# the hand-off SDC of that mode. A generated clock is followed back to the port that drives it.
set sdc [open $::env(BUDGET_SDC)]
set clock_port [dict create]
set clock_master [dict create]
set budgets [dict create]
while {[gets $sdc line] >= 0} {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
    dict set clock_port $clock $port
  } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
    dict set clock_port $clock $port
  } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{([^\}]+)\}\]} $line -> clock master]} {
    dict set clock_master $clock $master
  } elseif {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\](.*)\[get_ports \{([^\}]+)\}\]} $line -> way clock options port]} {
    set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
    dict set budgets $port way $way
    dict set budgets $port clock $clock
    dict set budgets $port edges $edge 1
  }
}
close $sdc
if {[dict size $budgets] == 0} {
  result 0 budgets "no input or output delay in $::env(BUDGET_SDC)"
  exit 1
}

proc root_port {clock} {
  global clock_port clock_master
  for {set depth 0} {$depth < 10} {incr depth} {
    if {[dict exists $clock_port $clock]} {
      return [dict get $clock_port $clock]
    }
    if {![dict exists $clock_master $clock]} {
      break
    }
    set clock [dict get $clock_master $clock]
  }
  return ""
}

proc count_arcs {port from kind} {
  global arcs
  if {![dict exists $arcs $port]} {
    return 0
  }
  llength [lsearch -all -exact [dict get $arcs $port] [list $from $kind]]
}

# An input with budgets on both clock edges needs a setup and a hold arc for each edge.
set short {}
dict for {port budget} $budgets {
  set source [root_port [dict get $budget clock]]
  set edges [dict size [dict get $budget edges]]
  if {[dict get $budget way] eq "input"} {
    set needed [list setup $edges hold $edges]
  } else {
    set needed [list clock_to_output 1]
  }
  foreach {kind count} $needed {
    if {$source eq "" || [count_arcs $port $source $kind] < $count} {
      lappend short "$port $kind from '$source'"
    }
  }
}
result [expr {[llength $short] == 0}] budget_arcs \
  "[dict size $budgets] ports with a budget; short of arcs: [listed $short]"

# ARCS BY PORT GROUP
set groups [dict create]
foreach port $ports {
  set name [get_full_name $port]
  set group [regsub {\[\d+\]$} $name {}]
  dict lappend groups $group $name
}
foreach group [lsort [dict keys $groups]] {
  set tally [dict create]
  foreach name [dict get $groups $group] {
    if {[dict exists $arcs $name]} {
      foreach arc [dict get $arcs $name] {
        dict incr tally "[lindex $arc 1] from [lindex $arc 0]"
      }
    }
  }
  set width [llength [dict get $groups $group]]
  set direction [get_property [get_ports [lindex [dict get $groups $group] 0]] direction]
  set arc_counts [lmap {arc count} $tally {format "%s %d" $arc $count}]
  puts [format "  %-12s %2d %-6s %s" $group $width $direction [expr {$arc_counts eq {} ? "no arcs" : [join $arc_counts ", "]}]]
}

exit [expr {$failures > 0}]
