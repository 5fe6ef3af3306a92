# Inverts the parity of flop bit BIT of chain CHAIN.
BEGIN { FS = OFS = "\t" }
$1 == chain && $4 == "flop" && $3 == bit { $9 = 1 - $9; flipped = 1 }
{ print }
END { if (!flipped) exit 2 }
