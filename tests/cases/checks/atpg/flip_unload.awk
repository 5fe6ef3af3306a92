# Flips the first L or H strobe of a scan output (out_data) in the shift rows, keeping the row's
# layout. The first load of a file strobes nothing, so the flipped strobe is always an unload's.
# Exits 2 when no shift row strobes a scan output.
$1 == "inputs" { inputs = NF - 1 }
$1 == "outputs" { for (field = 2; field <= NF; field++) if ($field ~ /^out_data\[/) scan[field - 2] = 1 }
/^# pattern [0-9]+ (load|unload)$/ { shifting = 1; print; next }
/^#/ { shifting = 0; print; next }
shifting && !flipped {
  column = 0
  for (position = 1; position <= length($0); position++) {
    old = substr($0, position, 1)
    if (old == " " || old == "\t")
      continue
    if (column - inputs in scan && (old == "L" || old == "H")) {
      print substr($0, 1, position - 1) (old == "L" ? "H" : "L") substr($0, position + 1)
      flipped = 1
      next
    }
    column++
  }
}
{ print }
END { if (!flipped) exit 2 }
