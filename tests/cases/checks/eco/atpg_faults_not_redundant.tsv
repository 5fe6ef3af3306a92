instance	cell	pin	stuck	class	cause	pattern	representative
_2428_	sg13g2_inv_2	Y	0	RE	-	-	0
