name,figure,value
cpmd_chip,bench_mbist_cycles,5133
cpmd_chip,bench_symbol_cycles,24
cpmd_chip,cell_area_um2,1.19913e+06
cpmd_chip,core_area_um2,3.51518e+06
cpmd_chip,die_area_um2,7.08624e+06
cpmd_chip,excepted_endpoints,15198
cpmd_chip,exceptions,33
cpmd_chip,hold_slack_ns,0.108356
cpmd_chip,max_delays_ns,14.5454
cpmd_chip,period_ns,7.2727
cpmd_chip,power_mw,77.249
cpmd_chip,setup_slack_ns,0.187167
cpmd_chip,synth_cells,56852
cpmd_chip,timed_endpoints,124873
cpmd_chip,wire_length_um,3.70742e+06
