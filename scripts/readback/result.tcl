set failures 0

proc result {ok name text} {
  global failures result_prefix
  puts "[expr {$ok ? "PASS" : "FAIL"}] $result_prefix $name: $text"
  if {!$ok} {
    incr failures
  }
}

proc listed {items} {
  expr {$items eq {} ? "none" : $items}
}
