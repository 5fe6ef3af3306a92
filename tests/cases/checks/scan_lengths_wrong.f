+chain0=1129
+chain1=1129
+chain2=1128
+chain3=1129
+chain4=1129
+chain5=1000
+chain6=1129
+chain7=1128
