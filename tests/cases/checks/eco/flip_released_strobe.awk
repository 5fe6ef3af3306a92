# Turns the released strobe (Z) of output PIN into VALUE in the row OFFSET rows after the COUNTth
# label that contains LABEL. Exits 2 when that row does not strobe PIN as released.
$1 == "inputs" { inputs = NF - 1 }
$1 == "outputs" { for (field = 2; field <= NF; field++) if ($field == pin) column = field - 2 }
$1 == "vectors" { in_vectors = 1; print; next }
in_vectors && /^#/ {
  if (index($0, label) && ++labels == count) { armed = 1; rows = 0 }
  print
  next
}
in_vectors && $1 != "end" && armed {
  if (rows++ == offset) {
    row = $0
    gsub(/[ \t]/, "", row)
    position = inputs + column + 1
    if (column == "" || substr(row, position, 1) != "Z") {
      print "no released strobe of " pin " in that row" > "/dev/stderr"
      exit 2
    }
    print substr(row, 1, position - 1) value substr(row, position + 1)
    flipped = 1
    next
  }
}
{ print }
END { if (!flipped) exit 2 }
