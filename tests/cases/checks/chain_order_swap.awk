# Swaps the instances of flop bits BIT and BIT + 1 of chain CHAIN and keeps every other column.
BEGIN { FS = OFS = "\t" }
{ line[NR] = $0 }
$1 == chain && $4 == "flop" && $3 == bit { first = NR }
$1 == chain && $4 == "flop" && $3 == bit + 1 { second = NR }
END {
  if (!first || !second)
    exit 2
  split(line[first], upper, "\t")
  split(line[second], lower, "\t")
  for (number = 1; number <= NR; number++) {
    if (number == first || number == second) {
      $0 = line[number]
      $5 = number == first ? lower[5] : upper[5]
      $6 = number == first ? lower[6] : upper[6]
      print
    } else {
      print line[number]
    }
  }
}
