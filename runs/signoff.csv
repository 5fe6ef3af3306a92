name,figure,value
cpmd_chip,bench_mbist_cycles,5133
cpmd_chip,bench_symbol_cycles,24
cpmd_chip,cell_area_um2,1.19312e+06
cpmd_chip,core_area_um2,3.51518e+06
cpmd_chip,die_area_um2,7.08624e+06
cpmd_chip,excepted_endpoints,15221
cpmd_chip,exceptions,31
cpmd_chip,hold_slack_ns,0.06961
cpmd_chip,max_delays_ns,7.2727
cpmd_chip,period_ns,7.2727
cpmd_chip,power_mw,76.7324
cpmd_chip,setup_slack_ns,0.452623
cpmd_chip,synth_cells,56832
cpmd_chip,timed_endpoints,124813
cpmd_chip,wire_length_um,3.60342e+06
