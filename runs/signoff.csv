name,figure,value
prach,bench_cycles,141672
prach,bench_occasion_cycles,17442
prach,cell_area_um2,8060.04
prach,core_area_um2,35573.1
prach,die_area_um2,37629.7
prach,excepted_endpoints,0
prach,exceptions,1
prach,hold_slack_ns,0.007237
prach,period_ns,0.8138
prach,power_mw,65.5493
prach,setup_slack_ns,0.016609
prach,synth_cells,53315
prach,timed_endpoints,40750
prach,wire_length_um,354886
prach_eco1,bench_cycles,141672
prach_eco1,bench_occasion_cycles,17442
prach_eco1,cell_area_um2,8061.24
prach_eco1,core_area_um2,35573.1
prach_eco1,die_area_um2,37629.7
prach_eco1,excepted_endpoints,0
prach_eco1,exceptions,1
prach_eco1,hold_slack_ns,0.007197
prach_eco1,period_ns,0.8138
prach_eco1,power_mw,65.5501
prach_eco1,setup_slack_ns,0.01661
prach_eco1,synth_cells,53332
prach_eco1,timed_endpoints,40750
prach_eco1,wire_length_um,354981
