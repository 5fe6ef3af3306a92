/u_walk_gate\.u_gate /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
