instance	cell	pin	stuck	class	cause	pattern	representative
u_core.u_output_port.out_valid$_DFF_PN0_	sg13g2_sdfrbpq_1	RESET_B	1	DT	-	chain	0
