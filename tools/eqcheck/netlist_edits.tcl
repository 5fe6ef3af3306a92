# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# The checker keeps pads as boxes. Each named input pad becomes a wire, so that holding or
# driving the port reaches the logic behind it.
proc pads_to_wires {text ports} {
  foreach port $ports {
    if {![regexp "\\n\\s*sg13g2_IOPadIn\\s+u_pad_$port\\s*\\((\[^;\]*)\\);" $text whole pins]} {
      error "no $port pad in the netlist"
    }
    regexp {\.p2c\(\s*([^)\s]+)\s*\)} $pins -> net
    set text [string map [list $whole "\n  assign $net = $port;"] $text]
  }
  return $text
}

# The scan outputs share their pins with functional outputs and follow the chain order, so they
# leave a netlist together with their pads.
proc cut_ports {text top ports} {
  foreach port $ports {
    # The port may stand last in the header, where its comma comes before it.
    if {![regsub "(module\\s+$top\\s*\\(\[^;\]*?)\\m$port\\M\\s*," $text {\1} text]} {
      regsub "(module\\s+$top\\s*\\(\[^;\]*?),\\s*\\m$port\\M(\\s*\\))" $text {\1\2} text
    }
    regsub "\\moutput(\\s+(?:wire\\s+)?\\\[\[^\]\]*\\\])\\s+$port\\s*;" $text "wire\\1 $port;" text
    regsub -all "\\n\\s*\[^\\s;\]+\\s+\[^\\s;\]+\\s*\\(\[^;\]*\\.pad\\(\\s*$port\\\[\[^;\]*\\);" $text "" text
  }
  return $text
}
