# Flips the expected value of output PIN in the row OFFSET rows after the COUNTth label that contains
# LABEL, or with RELEASED set turns its released strobe (Z) into that value. Exits 2 when that row
# does not strobe PIN so.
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
    old = substr(row, position, 1)
    if (column != "" && released == "" && (old == "L" || old == "H"))
      new = old == "L" ? "H" : "L"
    else if (column != "" && released != "" && old == "Z")
      new = released
    else {
      print "no " (released == "" ? "" : "released ") "strobe of " pin " in that row" > "/dev/stderr"
      exit 2
    }
    print substr(row, 1, position - 1) new substr(row, position + 1)
    flipped = 1
    next
  }
}
{ print }
END { if (!flipped) exit 2 }
