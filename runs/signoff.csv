name,figure,value
cpmd_chip,bench_mbist_cycles,5133
cpmd_chip,bench_symbol_cycles,24
cpmd_chip,cell_area_um2,1.2399e+06
cpmd_chip,core_area_um2,3.62948e+06
cpmd_chip,die_area_um2,7.24686e+06
cpmd_chip,excepted_endpoints,15164
cpmd_chip,exceptions,28
cpmd_chip,hold_slack_ns,0.026841
cpmd_chip,max_delays_ns,7.2727
cpmd_chip,period_ns,7.2727
cpmd_chip,power_mw,97.1233
cpmd_chip,setup_slack_ns,0.331939
cpmd_chip,synth_cells,68385
cpmd_chip,timed_endpoints,123922
cpmd_chip,wire_length_um,3.84769e+06
cpmd_chip_eco1,bench_mbist_cycles,5133
cpmd_chip_eco1,bench_symbol_cycles,24
cpmd_chip_eco1,cell_area_um2,1.23998e+06
cpmd_chip_eco1,core_area_um2,3.62948e+06
cpmd_chip_eco1,die_area_um2,7.24686e+06
cpmd_chip_eco1,excepted_endpoints,15193
cpmd_chip_eco1,exceptions,31
cpmd_chip_eco1,hold_slack_ns,0.026837
cpmd_chip_eco1,max_delays_ns,7.2727
cpmd_chip_eco1,period_ns,7.2727
cpmd_chip_eco1,power_mw,99.3013
cpmd_chip_eco1,setup_slack_ns,0.331939
cpmd_chip_eco1,synth_cells,68698
cpmd_chip_eco1,timed_endpoints,123935
cpmd_chip_eco1,wire_length_um,3.85185e+06
